Reference model
===============

The reference model computes, for one frame and one table image, the parse
path, the exception, the field vector and the verdict exactly as the Data
formats chapter defines them. It is a C++17 library (``libipfmodel.a``) with
the interface of the Microarchitecture chapter in
``model/include/ipf_model.h``, a command-line tool that runs it over a file of
frames, and a key check that ties it to the table compiler. ``make refmodel``
builds all three in ``build/refmodel`` with ``g++ -std=c++17 -O2``.

The model shares no code with the compiler. Its CRC-64 is table driven and its
SECDED syndrome is the XOR of the codeword positions of the set data bits,
where the compiler works bit by bit, so agreement between the two on every
placed rule checks both against the chapter.

Library
-------

``Image::load`` reads a table image into 0x3000 words. Words absent from the
image read as zero. It fails, with the file and line in the message, on a line
that is not ``AAAA DDDDDDDD``, on an address of 0x3000 or more, and on
addresses out of increasing order.

``evaluate`` follows the walk, extraction and classification of the chapter.
The caller must keep frames outside 64 to 1526 bytes and frames with a bad
FCS away from it, as the MAC discards them, and ``frame_accepted`` makes that
test. Besides the members that the chapter lists, ``Result`` counts the
classifier entries that were corrected (``ecc_corrected``) and those with a
double error (``ecc_double``). All four entries read for a profile are decoded
and counted, for every enabled profile, also after a hit.
An exception frame makes no lookup and counts nothing. An ``Image`` that
was never loaded gives ``kind`` 3 and action 0 without parsing, as the
hardware does before the first commit. A window byte past
``min(L - 4, 256)`` reads as zero, though a compiled node never reads one.

The classifier pieces are also exported for cross-checks: ``crc64``,
``secded_encode``, ``secded_decode`` and ``lookup``, which looks a 17-byte key
up under one profile and returns the entry and rule that hit.

Frame files
-----------

A frame file holds one frame per line as ``port hexbytes``, with the port 0
to 7 and every byte of the frame from the destination address through the
FCS, so a line of ``2L`` hex digits is a frame of length ``L``. A ``#`` starts
a comment. The generated sets add two kinds of comment that tools read:

==========================  ==================================================
Comment                     Meaning
==========================  ==================================================
``# image: NAME``           the set is meant for ``build/image/NAME.img``
``# inject-ecc: LIST``      that image is compiled with ``--inject-ecc LIST``
``# expect K=V ...``        expected result of the next frame
==========================  ==================================================

Expectation keys are ``discard`` (``length`` or ``fcs``), ``exc``, ``kind``,
``action``, ``rule``, ``path``, ``ecc`` and ``fields``, written as in the
result line below with the path, the two ECC counts and the fields joined by
commas. A frame whose outcome the
generator does not predict, such as a deep stack cut short and padded with
zeros, has no expectation.

Command line
------------

::

    build/refmodel/ipf_model IMAGE FRAMES

Every frame gives one line on standard output, in file order. A frame that
the MAC would discard gives::

    frame N port P length L discard REASON

with ``REASON`` ``length`` or ``fcs``. Every other frame gives::

    frame N port P length L path PATH exc E kind K action A rule R ecc C D fields F0 ... F23

============  ==================================================================
Item          Contents
============  ==================================================================
``N``         frame index in the file, from 0, counting discarded frames
``P``         ingress port
``L``         frame length with the FCS
``PATH``      recorded ``node@offset`` pairs joined by commas, or ``-``
``E``         exception code, 0 to 4
``K``         verdict kind, 0 hit, 1 miss, 2 exception
``A``         action, decimal
``R``         rule number, zero unless ``K`` is 0
``C D``       classifier entries corrected and with a double error
``F0..F23``   field vector, eight hex digits each
============  ==================================================================

The path of an exception frame holds the nodes recorded before it, and its
fields are zero. The exit status is 0 when every frame was evaluated, 1 for an
unreadable image or frame file and 2 for a bad command line.

Key check
---------

::

    build/refmodel/ipf_keycheck IMAGE MAP [--expect-miss ENTRY,...]

For every line of a placement map written by ``ipfc --map``, the key check
recomputes the hashes with the model's CRC and compares them with the map,
then looks the key up in the image and requires a hit on the map's rule in the
map's entry. Entries listed with ``--expect-miss`` must not hit, which is how
an entry with an injected double error is checked. It prints one line per
failure and a summary, and exits 1 on any failure or an empty map.

Frame sets
----------

The frame sets in ``tests/cases/frames`` are written by ``gen_frames.py`` in
that folder, which builds each frame from its headers and derives the
expected path, fields and verdict from the same headers and from the rule
set, without the model. ``check_results.py`` runs the model on a set and
compares every line that has an expectation.

=================  ===========  ========  =========================================
Set                Image        Frames    Contents
=================  ===========  ========  =========================================
``deep``           reference    23        deepest IPv6 and IPv4 stacks with every
                                          inner transport, at 244, 304 and 1526
                                          bytes, ARP behind two tags, later
                                          fragments
``truncated``      reference    326       the two deepest stacks cut at every
                                          length from 60 bytes up, and at each
                                          header boundary below 60 with zero
                                          padding
``malformed``      reference    16        IPv4 IHL 0 to 4 outside and inside the
                                          tunnel, extension headers past the frame
                                          and past the window, a stack ending at
                                          byte 256 and one ending past it
``unknown``        reference    15        ethertypes, protocols, next headers and
                                          ports that no transition names
``illegal``        reference    10        60, 63, 1527, 1528, 1600 and 2000 bytes and
                                          two bad FCS, which are discarded, and
                                          64 and 1526 bytes, which are not
``rules``          reference    200       40 hits on each profile and 40 misses
``ecc``            ecc          5         hits on the rules of entries with single
                                          errors in data bits, ``c[7]`` and a
                                          check bit, and on one with a double
                                          error, which misses
``mixed``          small        110       every small rule, misses, deep stacks,
                                          cuts, bad IHL and illegal frames in a
                                          fixed shuffled order on all ports
``cyclic``         cyclic       8         loops up to and past the transition
                                          limit
``oddlen``         oddlen       15        odd, short and long lengths from a whole
                                          length byte
``nodes64``        nodes64      4         walks to nodes 62 and 63
=================  ===========  ========  =========================================

``make test-refmodel-smoke`` builds the images and the model, runs the key
check on the reference and small images and on the ``ecc`` image, where 1,799
rules must hit and the rule in entry 30, which has the double error, must
miss, confirms that the committed frame sets match their
generator, and runs ``check_results.py`` on every set.

Key slots
~~~~~~~~~

``tests/cases/key_slots`` holds a table image whose profiles use one, two,
three and four key slots, with the frames for it. ``gen_key_slots.py`` in
that folder compiles ``key_slots.rules`` on the reference graph and then
fills every unused key slot of profiles 0 to 2 with the number of a field
slot that all its frames fill and with a mask of all ones, leaving the slot's
enable bit clear. Only that bit keeps such a field out of the key, so a model,
compiler or classifier that reads a slot's enable from any other bit misses
rules that the set expects to hit. Its 18 frames hit each rule, some of them
with other values in the fields of the unused slots, and miss on a changed
key field or port. ``make test-key-slots`` confirms that the image, its map
and the frames match the generator, runs ``check_results.py`` on the frames
and runs the classifier unit testbench on the image.

The top-level testbench can take the set with
``+frames=tests/cases/key_slots +image=tests/cases/key_slots/key_slots.img``.
The image tag ``key_slots`` selects the frames, and without ``+image2=`` the
swapped-in bank is the same image with the forward bits of its exception
and port actions flipped.
