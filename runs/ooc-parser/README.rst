Parser lane out of context
==========================

``make ooc-parser`` synthesizes ``parser_lane`` alone with ``synth_ecp5
-nowidelut`` and places and routes it with ``nextpnr-ecp5 --85k --package
CABGA756 --speed 8 --out-of-context --placer static --freq 120`` on seeds 1
and 2, two at a time. The target is 120 MHz, a third above the 90 MHz core
clock. ``flow/ooc/check_fmax.py`` reads each ``--report`` file and fails when
the ``core_clk`` figure is missing or below the target.

Result
------

The lane closes with a three-cycle select loop and nine slots
(``PARSE_SLOTS`` = 9).

========================  ==========  ==========
Figure                    Seed 1      Seed 2
========================  ==========  ==========
core_clk                  120.85 MHz  121.55 MHz
TRELLIS_COMB              15,757      15,757
TRELLIS_FF                5,479       5,479
TRELLIS_RAMW (DPR16X4)    822         822
DP16KD                    27          27
========================  ==========  ==========

::

    Info: Max frequency for clock 'core_clk': 120.85 MHz (PASS at 120.00 MHz)
    Info: Max frequency for clock 'core_clk': 121.55 MHz (PASS at 120.00 MHz)

The worst path on both seeds is in the address stage: the move or stay choice
of the fetch node (one LUT), the offset LUT RAM read and its 8:1 mux (four
LUTs), and the 7-bit key address adder, 8.27 ns with 5.1 ns of it routing.

Loop structure
--------------

The lane was first built as planned, with a two-cycle loop and six slots: the
node record registered out of the EBR, then key read, compare, next-node
select and the EBR address in one cycle. It reached 71 MHz. Its worst path ran
from the registered key address through the window LUT RAM, 14 LUT levels of
window mux, mask, compare and priority chain, and 2.10 ns of routing into the
EBR address pins (14.05 ns, 11.15 ns of it routing). Forming the key address
for the next node before its record arrives needs key_word from a LUT RAM copy,
an adder and the window read ahead of the EBR cycle, which is about nine LUT
levels again, so that loop was not pursued.

In the three-cycle loop each unit holds three slots, and a slot passes through
three stages in turn:

* select: compare the pre-masked key word with the eight transitions, pick the
  first match by a balanced tree, and shift the length byte
* address: choose between moving and staying, drive the EBR address, read
  key_mask, key_word, len_off and span from a LUT RAM copy of the table, and
  add the next offset, the key and length addresses and ``o + span``
* read: take the record out of the EBR into registers, read the key word and
  the length byte from the window, and test byte presence

Each unit resolves one transition per cycle when its three slots are walking,
so the lane resolves three. Checks run in a stage beside the address stage and
the directory is written in the stage after, so a slot that ends is stopped
before its next select.

Runs
----

=====  ===========================================  ===========  ===========================================
Step   Change                                       Seeds 1, 2   Worst path
=====  ===========================================  ===========  ===========================================
1      two-cycle loop, six slots                    71.2, 70.7   key address, window, 14 LUTs, EBR address
2      three-cycle loop, nine slots                 96.9, n/a    span adder and presence compare into step
3      presence test moved to the read stage        77.8, 79.4   round-robin hand-off with modular adders
4      hand-off by mask                             100.6, 101.1 checks into directory enables, length adders
5      record stage, ``o + len_base`` in parallel   102.3, 103.7 key word, nine LUTs, fetch address
6      balanced first-match tree                    113.2, 106.4 key word, eight LUTs, fetch address
7      key mask in LUT RAM, move or stay in address 114.6, 115.1 key word, seven LUTs, target node
8      unmatchable transitions rewritten on write,  120.9, 121.6 fetch mux, offset LUT RAM, key adder
       next offset added in the address stage
=====  ===========================================  ===========  ===========================================

In step 2 Yosys merged the fetch address register into the offset table and
placed it in three more EBRs. The table is marked ``ram_style = "distributed"``
from step 3 on. Seed 2 of step 2 was stopped after the netlist changed.

The rewrite in step 8 replaces every transition that is not valid, or whose
key has a bit outside the mask, by the first one that can match, or by key 0
to ``default_next`` when none can. The first match is then unchanged and the
units compare keys without valid bits. Table writes reach the units one cycle
after ``node_write``.

Open points
-----------

* The lane uses 15,757 LUTs, not the 9,000 of the plan. Most of it is the two
  window copies (576 DPR16X4), the offset LUT RAM (240 DPR16X4), the nine
  264-bit directories with their write muxes, and the 9:1 result mux.
* Nine slots instead of six means ``slot_free`` is nine bits wide, and the
  gatherer must start frames in slots 0 to 8.
* The margin is under 2%, and only seeds 1 and 2 are part of the target.
* Out of context, nextpnr times register-to-register paths in core_clk only.
  Ports are not timed and hold is not reported.
