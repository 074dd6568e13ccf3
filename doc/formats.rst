Data formats
============

This chapter defines the table image, the parse and classification semantics
that the image encodes, the host register map, the QSPI framing and the capture
record. The table compiler, the bit-exact model, the RTL and the testbench all
follow it, and a difference between any of them and this chapter is a bug.

Frames and windows
------------------

A frame is every byte from the destination address up to and including the
FCS, so its length ``L`` counts the FCS. The receive MAC accepts frames with
``64 <= L <= 1526`` and discards the rest. The window of a frame is its first
``wlen = min(L - 4, 256)`` bytes. Byte 0 of the window is the first byte of the
destination address.

In the receive and transmit FIFOs and in the window ring a frame is stored as
64-bit words. Frame byte ``i`` sits in word ``i / 8`` at bits
``[8*(i%8)+7 : 8*(i%8)]``, so byte 0 is in bits 7 to 0 of the first word.

Parse graph
-----------

The graph has 64 nodes, numbered 0 to 63. Parsing of every frame starts at
node 0 with offset ``o = 0`` and transition count ``t = 0``. A node is either
terminal or not. Multi-byte quantities in the window are big-endian.

Node fields:

=================  =====  ============================================================
Field              Bits   Meaning
=================  =====  ============================================================
``terminal``       1      parsing stops at this node and the frame is accepted
``key_word``       7      select key is the 16-bit word at byte ``o + 2*key_word``
``key_mask``       16     key is the word AND ``key_mask``
``len_off``        8      length byte is the byte at ``o + len_off``
``len_mask``       8      mask applied to the length byte
``len_shift``      3      right shift applied after the mask
``len_scale``      2      left shift applied after the right shift
``len_base``       8      added last
``min_len``        8      smallest legal header length
``span``           8      bytes from ``o`` that must be present before the node is used
``default_next``   6      next node when no transition matches
``trans[i]``       8x23   ``valid`` (1), ``key`` (16), ``next`` (6), for ``i`` = 0 to 7
``desc[j]``        4x16   ``valid`` (1), ``slot`` (5), ``offset`` (8), ``width - 1`` (2)
=================  =====  ============================================================

The header length of a node is::

    h = len_base + (((byte[o + len_off] & len_mask) >> len_shift) << len_scale)

A fixed length is written with ``len_mask = 0``. The compiler makes ``span``
at least ``2*key_word + 2`` and ``len_off + 1`` for a non-terminal node, and at
least ``offset + width`` for every valid descriptor, so that every byte that a
node reads is covered by its presence check.

The walk repeats the following steps, in this order, at the current node:

1. A terminal node checks presence (step 3), records ``(node, o)`` in the path
   and ends the walk with no exception.
2. If ``t = 24`` the walk ends with exception ``LIMIT``.
3. Presence. If ``o + span > L - 4`` the walk ends with ``TRUNCATED``.
   Otherwise, if ``o + span > 256`` it ends with ``WINDOW``.
4. Length. ``h`` is computed. If ``h < min_len`` or ``h`` is odd the walk ends
   with ``MALFORMED``.
5. Extent. If ``o + h > L - 4`` the walk ends with ``TRUNCATED``. Otherwise, if
   ``o + h > 256`` it ends with ``WINDOW``.
6. The node is recorded in the path as ``(node, o)``.
7. The key is ``word[o + 2*key_word] & key_mask``. The first valid transition
   (lowest ``i``) whose ``key`` equals it gives the next node, and
   ``default_next`` is used when none does.
8. ``o = o + h``, ``t = t + 1``, and the walk goes on at the next node.

A node at which the walk ends with an exception is not recorded in the path.
The path therefore holds at most 25 entries.

Exception codes:

====  =============  ==========================================
Code  Name           Cause
====  =============  ==========================================
0     ``NONE``       terminal node reached
1     ``TRUNCATED``  header runs past the end of the frame
2     ``MALFORMED``  header length below its minimum, or odd
3     ``WINDOW``     header runs past byte 256 of a longer frame
4     ``LIMIT``      a 25th transition was needed
====  =============  ==========================================

Field extraction
----------------

The field vector has 24 slots of 32 bits, all zero at the start of a frame.
It is filled only for frames with exception ``NONE``. The descriptors of every
path entry are applied in path order, and within a node in descriptor order
``j`` = 0 to 3, so a later write to a slot replaces an earlier one. A valid
descriptor writes the ``width`` bytes starting at ``o + offset`` into its slot,
big-endian and right-aligned, with the upper bytes zero. The compiler refuses a
slot number above 23 and two valid descriptors of one node with the same slot.

Classification
--------------

A frame with an exception takes the action set for that exception and no
lookup is made. Every other frame is looked up under every enabled profile,
and the hit of the lowest-numbered profile wins. When no enabled profile hits,
the frame takes the default action of its ingress port.

A profile selects four key slots. Key slot ``k`` is enabled or not, names a
field-vector slot ``sel[k]`` and carries a 32-bit mask ``mask[k]``. A profile
may also include the ingress port. The lookup key is the 17-byte string::

    byte 0       = {3'b000, port_field[2:0], profile[1:0]}
    bytes 1..4   = f0 & mask[0]     (big-endian)
    bytes 5..8   = f1 & mask[1]
    bytes 9..12  = f2 & mask[2]
    bytes 13..16 = f3 & mask[3]

where ``fk`` is the selected slot, or zero when key slot ``k`` is disabled or
names a slot above 23, and
``port_field`` is the ingress port (0 to 7) when the profile includes it and
zero otherwise.

The hash is CRC-64 with the polynomial ``0x42F0E1EBA9EA3693``, initial value
zero, no reflection and no final XOR, taken over the 17 bytes, most significant
bit of byte 0 first. From its value ``c``:

=========  ===========  ===========================================
Name       Bits of c    Use
=========  ===========  ===========================================
``h1``     ``[8:0]``    bucket in half 0 (entries 0 to 1023)
``h2``     ``[17:9]``   bucket in half 1 (entries 1024 to 2047)
``tag``    ``[63:18]``  46-bit tag stored in the entry
=========  ===========  ===========================================

Bucket ``b`` of half 0 is entries ``2b`` and ``2b + 1``. Bucket ``b`` of half 1
is entries ``1024 + 2b`` and ``1024 + 2b + 1``. A lookup reads these four
entries. An entry hits when, after SECDED decoding, it is valid, its profile
equals the profile being tried, its tag equals ``tag``, and it has no
uncorrectable error. When more than one entry hits, the order of preference is
entry ``2*h1``, ``2*h1 + 1``, ``1024 + 2*h2``, ``1024 + 2*h2 + 1``. The compiler
refuses a rule set in which two rules of the same profile and tag share either
of their candidate buckets, and it places every rule in one of its two
buckets, so the order of preference matters only for keys that are not a
rule's key.

Classifier entry, 64 data bits:

===========  =============  ============================================
Bits         Field          Meaning
===========  =============  ============================================
``[63]``     ``valid``
``[62:61]``  ``profile``
``[60:15]``  ``tag``        ``c[63:18]`` of the rule's key
``[14:4]``   ``rule``       rule number, 0 to 2047
``[3:0]``    ``action``     see below
===========  =============  ============================================

Action, the same four bits everywhere:

=====  ===========  ==========================================
Bit    Name         Meaning
=====  ===========  ==========================================
0      ``forward``  1 forwards the frame, 0 drops it
1      ``capture``  1 requests a capture record
3:2                 reserved, zero
=====  ===========  ==========================================

SECDED
~~~~~~

Each entry carries eight check bits, for 72 bits in all. Data bit ``d[j]`` has
the codeword position ``p(j)``, the ``(j + 1)``-th integer of 3, 5, 6, 7, 9, 10,
... 71, which are the integers from 3 to 71 that are not powers of two. For
``i`` = 0 to 6, ``c[i]`` is the XOR of every ``d[j]`` whose ``p(j)`` has bit
``i`` set. ``c[7]`` is the XOR of all 64 data bits and ``c[0]`` to ``c[6]``.

On a read the syndrome ``s`` is ``c[6:0]`` recomputed XOR ``c[6:0]`` stored,
and ``P`` is the XOR of all 72 stored bits.

===============  =======  ===============================================
``s``            ``P``    Outcome
===============  =======  ===============================================
0                0        no error
any              1        single error: ``s`` = 0 is ``c[7]``, a power of
                          two is a check bit, a data position is that data
                          bit, which is flipped. ``s`` above 71 is treated
                          as a double error
non-zero         0        double error, the entry does not hit
===============  =======  ===============================================

A corrected entry is used and counted. A double error is counted, raises the
``ecc_double`` status bit, and the entry counts as a miss. The counters count
every corrected and every uncorrectable entry among the four entries read by
each lookup, for every enabled profile of every frame without an exception,
also after a hit.

Verdict
-------

==========  =====  ===================================================
Field       Bits   Meaning
==========  =====  ===================================================
``kind``    2      0 hit, 1 miss, 2 exception, 3 tables not loaded
``action``  4      the action applied
``rule``    11     rule number for a hit, zero otherwise
``exc``     3      exception code, zero unless ``kind`` is 2
==========  =====  ===================================================

Until the first commit, every frame is dropped with ``kind`` 3 and is not
parsed.

Table image
-----------

The host sees the tables of the shadow bank as one space of 32-bit words. An
image is a text file with one write per line, ``AAAA DDDDDDDD`` in hex, table
word address then data, in increasing address order. Lines starting with ``#``
are comments. The compiler writes every word of every table, so an image
defines the whole bank. An image writes whole records, and a record that it
leaves out keeps what the shadow bank held. Both banks hold zero after
configuration. After ``write_refused`` the host must write the whole shadow
bank again before it commits.

============  ======================================================
Word address  Contents
============  ======================================================
0x0000        node ``n`` at ``0x0000 + 16n``, 16 words, ``n`` = 0 to 63
0x0400        profile ``p`` at ``0x0400 + 8p``, 8 words, ``p`` = 0 to 3
0x0420        exception action ``e`` at ``0x0420 + e - 1``, ``e`` = 1 to 4
0x0428        default action of port ``q`` at ``0x0428 + q``, ``q`` = 0 to 7
0x1000        classifier entry ``e`` at ``0x1000 + 4e``, 4 words, ``e`` = 0 to 2047
============  ======================================================

Node words:

=======  ==========================================================================================================
Word     Bits
=======  ==========================================================================================================
0        ``[15:0]`` key_mask, ``[22:16]`` key_word, ``[29:24]`` default_next, ``[31]`` terminal
1        ``[7:0]`` len_off, ``[15:8]`` len_mask, ``[18:16]`` len_shift, ``[21:20]`` len_scale, ``[31:24]`` len_base
2        ``[7:0]`` min_len, ``[15:8]`` span
3        zero
4 to 7   descriptor ``j = word - 4``: ``[7:0]`` offset, ``[20:16]`` slot, ``[25:24]`` width - 1, ``[31]`` valid
8 to 15  transition ``i = word - 8``: ``[15:0]`` key, ``[21:16]`` next, ``[31]`` valid
=======  ==========================================================================================================

Profile words:

======  ==============================================================
Word    Bits
======  ==============================================================
0       ``[31]`` profile enabled, ``[30]`` include port, and for key slot
        ``k`` = 0 to 3 ``[8k+4 : 8k]`` sel and ``[8k+5]`` slot enabled
1 to 4  ``mask[word - 1]``
5 to 7  zero
======  ==============================================================

Every key slot has an enable bit of its own, so a profile can use fewer than
four key slots whatever its masks hold. The compiler writes a key slot that a
profile does not use with its enable, sel and mask all zero.

Action words hold the four action bits in ``[3:0]``. Classifier entry words are
``[31:0]`` and ``[63:32]`` of the data, then the check bits in ``[7:0]`` of the
third word, and a fourth word of zero. Bits that the tables above do not name
are written as zero and read back as zero.

The compiler writes the check bits, so an image can carry a deliberate error
for testing.

QSPI framing
------------

The host is a mode 0 QSPI master and every phase is four bits wide, most
significant nibble first, IO3 carrying the highest bit of a nibble. A
transaction is framed by chip select low.

========  ======  ============================================================
Command   Code    Phases after the command byte
========  ======  ============================================================
Write     0x02    address (24 bits), then data words
Read      0x0B    address, 16 dummy clocks, then a status byte and a data word
                  for each word
Table     0x12    table word address, then data words
Capture   0x1B    address (ignored), 16 dummy clocks, then a status byte and a
                  data word for each word
========  ======  ============================================================

A write or table data word takes eight clocks and takes effect at its eighth
rising edge. A burst advances the address by 4 for registers and by 1 for table
words. A word that is cut short by chip select going high has no effect, and
neither has a transaction that ends before its first complete data word. The
host drives nothing during the dummy clocks. In a read or capture transaction
every data word is sent behind its own status byte, so each word takes ten
clocks, the status byte first and then the word. A word whose status is not
0x01 is sent as zero, and every later word of the transaction repeats that
status byte.

Status byte, one in front of every read or capture word, with exactly one bit
set:

===  ===============  ============================================================
Bit  Name             Meaning
===  ===============  ============================================================
0    ``ready``        the word that follows is valid
1    ``not_ready``    the core access did not finish in time, no capture word was
                      available, or the rule statistics did not answer
2    ``in_reset``     the core domain was in reset
3    ``failed``       the request was lost in a core reset
===  ===============  ============================================================

Register map
------------

Registers are 32 bits at byte addresses in the register space (address bits
23 to 20 zero). Reading an address that is not listed returns zero, and writing
it has no effect.

=======  ==================  ======  ============================================
Address  Name                Access  Contents
=======  ==================  ======  ============================================
0x000    ``ID``              RO      0x44495046
0x004    ``VERSION``         RO      0x00010000
0x008    ``STATUS``          RO      see below
0x00C    ``STATUS_CLEAR``    W1C     clears the sticky bits of ``STATUS``
0x010    ``COMMIT``          WO      any write commits the shadow bank
0x014    ``IRQ_ENABLE``      RW      one enable per ``STATUS`` bit
0x018    ``SNAP_LENGTH``     RW      ``[8:0]``, 0 to 256 bytes
0x020    ``TIME``            RO      free-running core cycle count
0x024    ``ECC_CORRECTED``   RO      single-bit errors corrected
0x028    ``ECC_DOUBLE``      RO      double-bit errors seen
0x030    ``CAPTURE_DROPS``   RO      capture records dropped
0x034    ``RING_WRITE``      RO      capture ring write pointer
0x038    ``RING_READ``       RW      capture ring read pointer
0x040    ``MDIO_COMMAND``    WO      starts a management frame, see below
0x044    ``MDIO_STATUS``     RO      see below
0x100    port counters       RO      port ``q`` at ``0x100 + 0x40q``
0x800    port counters       RC      read-and-clear alias of 0x100
=======  ==================  ======  ============================================

``STATUS`` bits:

===  ===================  ======  =============================================
Bit  Name                 Kind    Meaning
===  ===================  ======  =============================================
0    ``active_bank``      state   bank used for new windows
1    ``tables_valid``     state   a commit has completed since power-on
2    ``swap_busy``        state   frames of the old bank are still in a lane
3    ``write_refused``    sticky  a table write arrived during a swap
4    ``commit_refused``   sticky  a commit arrived during a swap or with bit 3 set
5    ``request_failed``   sticky  a host request was lost in a core reset
6    ``ecc_double``       sticky  a double-bit error was seen
7    ``ecc_single``       sticky  a single-bit error was corrected
8    ``ring_flushed``     sticky  an SDRAM reset flushed the capture ring
9    ``capture_drop``     sticky  a capture record was dropped
===  ===================  ======  =============================================

Port counters, offsets from the port base:

======  ===================  ===============================================
Offset  Name                 Counts
======  ===================  ===============================================
0x00    ``rx_frames``        frames committed to the receive FIFO
0x04    ``rx_bytes``         bytes of those frames, FCS included
0x08    ``rx_fcs_errors``    frames discarded for a bad FCS
0x0C    ``rx_runts``         frames discarded as shorter than 64 bytes
0x10    ``rx_oversize``      frames discarded as longer than 1526 bytes
0x14    ``rx_overflow``      frames discarded with no room for a word or no free descriptor in the receive FIFO
0x18    ``rx_clock_losses``  receive clock losses detected
0x1C    ``forwarded``        frames copied to the partner's transmit FIFO
0x20    ``dropped``          frames freed by a drop verdict
0x24    ``exceptions``       frames that ended with a parse exception
0x28    ``tx_frames``        frames sent on this port
0x2C    ``tx_bytes``         bytes of those frames, FCS included
0x30    ``port_status``      ``[0]`` receive clock good, ``[1]`` receive side in reset
======  ===================  ===============================================

Counters are 32 bits and wrap.

Rule statistics are read at ``0x200000 + 8r`` (packets) and ``0x200004 + 8r``
(bytes) for rule ``r``, and read and cleared at ``0x300000 + 8r`` and
``0x300004 + 8r``. Capture data is read with the capture command.

``MDIO_COMMAND`` and ``MDIO_STATUS``:

==============  ===========  =====================================================
Register        Bits         Meaning
==============  ===========  =====================================================
MDIO_COMMAND    ``[26]``     1 read, 0 write
MDIO_COMMAND    ``[25:21]``  PHY address
MDIO_COMMAND    ``[20:16]``  PHY register address
MDIO_COMMAND    ``[15:0]``   data of a write
MDIO_STATUS     ``[31]``     busy, a frame is in progress
MDIO_STATUS     ``[19:18]``  ``phy_int_n`` pins 1 and 0 as sampled
MDIO_STATUS     ``[15:0]``   data of the last completed read
==============  ===========  =====================================================

A write of ``MDIO_COMMAND`` while busy is set has no effect. Management frames
are those of clause 22 of IEEE 802.3, with a preamble of 32 ones.

``RING_WRITE`` and ``RING_READ`` are byte offsets into the capture ring, which
is the whole SDRAM (64 MB), so both are multiples of 4 below ``2^26``.
``RING_WRITE`` is the offset after the last record written completely, and the
host writes ``RING_READ`` with the offset after the last record it has taken.
The ring holds at most ``2^26 - 4`` bytes, so it is empty when the two are
equal. The capture command returns ring words from ``RING_READ`` on, and each
write of ``RING_READ`` restarts it there, except a write that the flush after
an SDRAM reset clears (Interface chapter, Requests that meet).

Capture record
--------------

A capture record in the SDRAM ring is a four-word header followed by the
captured bytes, padded with zero to a whole word.

======  ============================================================================
Word    Bits
======  ============================================================================
0       ``[31:24]`` 0xC5, ``[23:21]`` port, ``[20:17]`` action, ``[16:15]`` kind, ``[14:12]`` exception, ``[10:0]`` rule
1       ``TIME`` when the verdict was given, after the frame's commit and within the latency bound of the Specification chapter
2       ``[26:16]`` frame length ``L``, ``[8:0]`` captured length
3       record sequence number, the records accepted since the power-on reset or the last ring flush, from 0
4...    captured bytes, the first in ``[31:24]``
======  ============================================================================

The captured length is ``min(SNAP_LENGTH, wlen)``.
