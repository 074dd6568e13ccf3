Unit size record
================

Counts of ``make unit-sizes`` (``scripts/unit_sizes.py``) on the netlists of
``make synth`` at the commits below, before the release 1.0 netlist became the
baseline of the Memory and logic section of the Specification chapter. The
figures were taken when each commit was current and are copied here from the
specification of that time. They were not measured again.

==========  ===================  ======  ======  =====  ======  =======  ===
Commit      RTL                  LUTs    LUT4    CCU2C  FF      LUT RAM  EBR
==========  ===================  ======  ======  =====  ======  =======  ===
5964fb0     5964fb0              53,512  46,346  3,583  37,984  968      162
3380b27     66821f4              53,644  46,426  3,609  38,145  968      162
c93e47b     c93e47b              53,015  45,795  3,610  36,371  968      162
0736e27     0736e27              53,101  45,883  3,609  36,371  968      162
726a391     2388688              53,006  45,802  3,602  36,395  970      162
==========  ===================  ======  ======  =====  ======  =======  ===

The rows of 5964fb0, as the specification gave them:

===================================  ======  ======  =====  ======  =======  ===
Unit                                 LUTs    LUT4    CCU2C  FF      LUT RAM  EBR
===================================  ======  ======  =====  ======  =======  ===
RGMII MAC, verdict queue, forwarder  12,681  9,129   1,776  10,264  440      32
Host QSPI and loader                 1,289   1,147   71     1,337   0        0
Header window gatherer               2,692   2,312   190    1,082   12       8
Parser lane and extractor            26,157  24,293  932    17,796  300      78
Hash classifier                      6,959   6,927   16     3,286   118      32
Per-rule statistics                  510     414     48     613     0        8
SDRAM controller and capture writer  3,105   2,037   534    2,308   98       4
MDIO master                          99      67      16     85      0        0
Top level, core and lane logic       20      20      0      1,212   0        0
Unattributed                         0       0       0      1       0        0
===================================  ======  ======  =====  ======  =======  ===

Between these commits the rows moved as follows.

- 3380b27: the capture writer changes (DR-33 to DR-35) and the removals of
  DR-39 to DR-42. The SDRAM controller and capture writer counted 3,286 LUTs
  and 2,474 flip-flops, the parser lane and extractor 26,100 LUTs and 17,798
  flip-flops.
- c93e47b: the parser wire narrowing moved the extraction descriptors out of
  the units' node tables. The parser lane and extractor counted 25,469 LUTs and
  16,024 flip-flops, of which ``parser_directory`` held 9,739 LUTs and 5,808
  flip-flops. The register groups were ``fields`` 7,956 LUTs and 1,549
  flip-flops, ``u_directory.slot[g].entries`` 5,791 and 4,752,
  ``u_directory.chosen`` 3,738 and 534, and ``table_select`` 822 and 456. The
  SDRAM row, whose RTL did not change, counted 3,276 LUTs.
- 0736e27: the classifier's key select in four slot groups. The hash
  classifier counted 7,038 LUTs and 3,286 flip-flops, the parser lane and
  extractor 25,553 LUTs and 16,024 flip-flops.
- 726a391: the baseline of the second release, with the rows of the Memory
  and logic table, measured again from the release netlist
  (``scripts/unit_sizes.py --write-limits scripts/unit_limits.json --baseline
  726a391``).

After the baseline, ``make unit-sizes`` on bf8072b (run 55's netlist, the RTL
of aebd4a2 without the port MAC's block RAM output register) counts 53,051
LUTs and 37,235 flip-flops, every unit within its limit, with the parser lane
and extractor at 25,444 of 28,103 LUTs and 16,686 of 17,626 flip-flops.
