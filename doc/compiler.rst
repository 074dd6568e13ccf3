Table compiler
==============

The table compiler ``ipfc`` turns a parse graph and a rule set, both written
as text, into a table image as defined in the Data formats chapter. It is a
Python 3 program that uses the standard library only::

    python3 tools/ipfc/ipfc.py --graph GRAPH [--rules RULES] -o IMAGE [--map MAP] [--inject-ecc ENTRY:BIT[,ENTRY:BIT]] [--report]

The same inputs always give the same image, byte for byte.

Source text
-----------

Both inputs are ASCII text read line by line. A ``#`` starts a comment that
runs to the end of the line, blank lines are ignored, and words are separated
by spaces or tabs. Indentation carries no meaning and is used only to show
which lines belong to a node or a profile. Numbers are decimal, ``0x`` hex or
``0b`` binary. Names start with a letter or ``_`` and go on with letters,
digits and ``_``.

Parse graph
-----------

A graph is a list of slot names and nodes. A ``node`` line starts a node, and
the lines after it up to the next ``node`` line describe it. Nodes are
numbered in the order they appear, so the first node is node 0, where every
walk starts.

===================================================  ==========================================
Line                                                 Meaning
===================================================  ==========================================
``slot NAME N``                                      names field-vector slot ``N`` (0 to 23)
``node NAME``                                        starts a node
``terminal``                                         the node ends the walk and accepts
``key OFFSET [mask M]``                              select key is the word at byte ``OFFSET``
                                                     (even), masked by ``M`` (default 0xffff)
``length N``                                         fixed header length, even, 0 to 254
``length byte OFF mask M [shift S] [scale C]``       computed length, see below, with an
                                                     optional ``base B``
``min N``                                            smallest legal header length (default 0)
``span N``                                           bytes that must be present, at least
``extract SLOT OFFSET WIDTH``                        writes ``WIDTH`` bytes (1 to 4) from byte
                                                     ``OFFSET`` into ``SLOT`` (name or number)
``next KEY NODE``                                    transition on a masked key value
``default NODE``                                     next node when no transition matches
===================================================  ==========================================

A computed length is ``B + (((byte[OFF] & M) >> S) << C)``, with ``S`` up to 7,
``C`` up to 3 and ``B`` up to 255, exactly the node fields of the same names.
All offsets are relative to the start of the node's header. A node that is
not terminal needs a ``length`` and a ``default``. A terminal node takes only
``span`` and ``extract`` lines. Transitions are tried in the order written.
A node without a ``key`` line has ``key_word`` 0 and ``key_mask`` 0, which
suits a node with a default only. A node with length zero stands for a
decision inside a header, and the node after it sees the same offset.

The compiler sets ``span`` to the largest of the ``span`` line, the end of
the key word and of the length byte for a node that is not terminal, and the
end of every field. An ICMP or TCP terminal node uses a ``span`` line to
require its whole fixed header, although it extracts only part of it.

Example::

    slot ip_proto 3

    node ip4_first
        key 8 mask 0x00ff
        length byte 0 mask 0x0f scale 2
        min 20
        next 6 tcp
        next 17 udp
        default accept

A graph may contain a cycle. The compiler then warns, and a frame that goes
round the cycle ends with ``LIMIT`` after 24 transitions.

Rule set
--------

A rule set names the key profiles, the exception and port actions, and the
rules. ``profile`` starts a profile, and the ``key`` and ``port`` lines that
follow belong to it.

=================================================  ===========================================
Line                                               Meaning
=================================================  ===========================================
``profile N NAME``                                 profile ``N`` (0 to 3, the lookup order)
``key SLOT [mask M]``                              next key slot of the profile, up to four,
                                                   mask 32 bits (default 0xffffffff)
``port``                                           the profile includes the ingress port
``exception NAME ACTION``                          action of ``truncated``, ``malformed``,
                                                   ``window`` or ``limit``
``default PORTS ACTION``                           default action of ports such as ``3``,
                                                   ``0-3``, ``1,5`` or ``all``
``rule N PROFILE FIELD=VALUE ... ACTION``          rule ``N`` (0 to 2047)
=================================================  ===========================================

An action is ``forward`` or ``drop``, optionally followed by ``capture``. A
profile that is not defined is disabled, and an exception or port without an
action line drops. Key slots are named as in the graph, or by number, and a
slot may appear only once in a profile. A rule gives one ``FIELD=VALUE`` for
every key of its profile and ``port=Q`` when the profile includes the port.
Values are numbers or dotted IPv4 addresses and may not have bits outside the
key's mask. Without ``--rules`` every profile is disabled and every action is
drop.

Example::

    profile 1 ip4_pair
        port
        key ip4_src
        key ip4_dst
        key l4_ports mask 0x0000ffff

    default all drop
    rule 12 ip4_pair port=2 ip4_src=172.16.0.9 ip4_dst=172.16.1.4 l4_ports=502 forward capture

Placement
---------

Rules are placed in the order of the file. A rule goes to the first free
entry of its ``h1`` bucket, then of its ``h2`` bucket. When both are full, a
breadth-first search over the other bucket of each occupant, in entry order,
finds the shortest chain of moves that ends in a free entry, and the chain is
applied. The search visits at most the 1,024 buckets of the table. A rule that
it cannot place refuses the whole set. Two choices with buckets of two fill
the table to about 90 percent, so about 1,800 rules fit. The 2,048-rule test
set fails at its 1,833rd rule.

Output
------

The image holds every word of the node, profile, exception action, port
action and classifier tables in increasing address order (addresses 0x0000
to 0x042f and 0x1000 to 0x2fff). The unused words between those ranges are
not written. Its first line is a comment with the command that wrote it.

``--map`` writes one line per rule, in rule number order, after two comment
lines:

==========  ================================================
Column      Contents
==========  ================================================
1           rule number
2           entry, 0 to 2047
3           bucket choice, 1 (``h1``) or 2 (``h2``)
4           profile
5, 6        ``h1`` and ``h2``, decimal
7           tag, 12 hex digits
8           the 17-byte lookup key, 34 hex digits
==========  ================================================

``--inject-ecc`` flips stored bits of classifier entries after the check bits
are computed. Bits 0 to 63 are data bits and 64 to 71 the check bits ``c[0]``
to ``c[7]``. Two flips in one entry make a double error.

``--report`` prints the node count, the deepest path from node 0 with every
header at its smallest legal length, and how full the classifier table is.

Output files are written under a temporary name and renamed only when the
whole run has succeeded, so a refused input leaves no image and no map.

Errors
------

Every error is one line on standard error, ``ipfc: FILE:LINE: error:
MESSAGE``, followed by exit status 1. Errors that concern the whole set name
the line of the rule involved. A bad command line exits with status 2. A
warning is written as ``ipfc: FILE:LINE: warning: MESSAGE`` and does not
change the result.

==========================================================================  ==============================
Message                                                                     Cause
==========================================================================  ==============================
``cannot read: REASON``                                                     input missing or unreadable
``not ASCII text (byte N)``                                                 input is not ASCII
``unknown keyword 'W'``                                                     line does not start with a
                                                                            keyword
``unexpected 'W'``                                                          extra words on a line
``missing WHAT``                                                            a line ends too early
``WHAT 'W' is not a number``
``WHAT N is above LIMIT``                                                   number out of its field
``'W' outside a node``, ``'W' outside a profile``
``bad node name 'W'``, ``bad slot name 'W'``, ``bad profile name 'W'``
``slot name 'S' declared twice``
``'W' given twice in node 'N'``                                             repeated ``key``, ``length``,
                                                                            ``min``, ``span``, ``default``
                                                                            or ``terminal``
``more than 64 nodes``
``node 'N' defined twice (first at line L)``
``node 'N' is not defined``                                                 a transition or default names
                                                                            a missing node
``graph has no nodes``
``key offset N is odd``
``key word at byte N is outside the 256-byte window``
``length byte N is outside the 256-byte window``
``field at bytes A to B is outside the 256-byte window``
``node 'N' reads up to byte B, outside the span it can check (255)``        ``span`` is 8 bits
``fixed length N is odd``
``length mask is zero, write a fixed length instead``
``missing 'mask' after the length byte``, ``unknown length option 'W'``
``field width is zero``
``slot N is above 23``
``slot 'S' is not declared``
``slot N written twice in node 'N' (first at line L)``
``more than 4 fields in node 'N'``
``more than 8 transitions in node 'N'``
``transition key 0xK given twice in node 'N' (first at line L)``
``transition key 0xK has bits outside key mask 0xM``                        the transition can never match
``node 'N' has no length``, ``node 'N' has no default``
``node 'N' has transitions but no key``
``terminal node 'N' has WHAT``                                              key, length, transitions,
                                                                            default or min on a terminal
``profile N defined twice``, ``profile 'P' defined twice``
``profile 'P' has no keys``
``more than 4 keys in profile 'P'``
``slot N used twice in profile 'P'``
``slot 'S' is not declared in the graph``
``unknown exception 'W'``, ``unknown action 'W'``
``missing 'forward' or 'drop'``, ``action given twice``,
``'capture' given twice``
``bad port list 'W'``
``rule N defined twice (first at line L)``
``profile 'P' is not defined``
``missing field 'F'``, ``field 'F' given twice``
``value 'V' of field 'F' is not a number``
``value of field 'F' is wider than 32 bits``
``field 'F' is not a key of profile 'P'``
``value 0xV of field 'F' has bits outside mask 0xM``
``rules A and B have the same key``
``rules A and B share a bucket with the same profile and tag``              one lookup would stop at the
                                                                            other rule
``cannot place rule N: K of M rules placed, ...``                           table too full
``cannot write PATH: REASON``
==========================================================================  ==============================

The only warning is ``graph has a cycle: A -> B -> ... -> A``.

Reference inputs
----------------

``tests/cases/graph/reference.graph`` covers Ethernet with up to two VLAN
tags, ARP, IPv4 with options, IPv6 with hop-by-hop, destination options,
routing and fragment headers in the recommended order, ICMP and ICMPv6, TCP,
UDP, and VXLAN on UDP port 4789 with inner Ethernet, VLAN, IPv4, IPv6 and
transport headers. It has 38 nodes and no cycle. Keys that no transition
names lead to the accepting terminal ``accept``. IPv4 and the fragment header
each start with a zero-length node that sends only a first fragment on to
the transport header, and the outer IPv6 header takes two nodes because its
addresses need six descriptors.

Its deepest path has 23 transitions and ends in the inner TCP terminal at
240 bytes: two VLAN tags, IPv6 with hop-by-hop, destination options, routing,
fragment and destination options headers of minimum size, UDP and VXLAN, then
the same stack inside the tunnel.

Field vector of the reference graph:

====  ===================  ====================================================
Slot  Name                 Contents
====  ===================  ====================================================
0     ``eth_type``         outer ethertype after the VLAN tags
1     ``vlan_outer``       TCI of the first VLAN tag
2     ``vlan_inner``       TCI of the second VLAN tag
3     ``ip_proto``         IPv4 protocol, or the last IPv6 next header
4     ``ip4_src``          IPv4 source, or ARP sender address
5     ``ip4_dst``          IPv4 destination, or ARP target address
6, 7  ``ip6_src_0``, _1    IPv6 source, upper 64 bits
8-11  ``ip6_dst_0`` to _3  IPv6 destination
12    ``l4_ports``         TCP or UDP source port (upper half) and destination
13    ``tcp_flags``        TCP flags byte
14    ``icmp_type``        ICMP or ICMPv6 type (upper byte) and code
15    ``vni``              VXLAN network identifier
16    ``inner_eth_type``   inner ethertype after the inner VLAN tags
17    ``inner_vlan``       TCI of the last inner VLAN tag
18    ``inner_ip_proto``   inner IPv4 protocol or last IPv6 next header
19    ``inner_ip4_src``    inner IPv4 source
20    ``inner_ip4_dst``    inner IPv4 destination
21    ``inner_ip6_dst_0``  inner IPv6 destination, upper 64 bits
22    ``inner_ip6_dst_1``
23    ``inner_l4_ports``   inner ports, or inner ICMP type and code
====  ===================  ====================================================

The rule sets in ``tests/cases/rules`` are written by ``gen_rules.py`` in that
folder. They share four profiles: ``ip4_flow`` (IPv4 source, destination,
ports and protocol), ``ip4_pair`` (ingress port, IPv4 source, destination and
destination port), ``ip6_prefix`` (IPv6 destination /56) and ``l2`` (ingress
port, ethertype and VLAN ID).

==================  =====  ===============================================
File                Rules  Use
==================  =====  ===============================================
``reference``       1800   full table, 87.9 percent of the entries
``small``           36     short simulations
``overfull``        2048   must be refused as impossible to place
``tagclash``        2      two keys whose CRC differs only in ``h2``, which
                           must be refused
==================  =====  ===============================================

``tests/cases/graph`` also holds ``cyclic.graph`` (a loop on the word 0xaaaa,
for the transition limit), ``oddlen.graph`` (a length taken from a whole
byte, for odd lengths) and ``nodes64.graph`` (64 nodes, written by
``gen_graphs.py``).
