Design review
=============

Most findings come from readings of the architecture plan and of later
designs, in which the reader worked concrete cases through the design (rates,
buffer depths, clock crossings, resources and pins) and reported only faults
shown with a failing case. The others come from tests and measurements. The
table below gives the source of each group. A finding is serious when it
loses, repeats or corrupts frames or host data, or breaks a limit of the
specification, and minor when it misstates a figure or loses a count.

==============  ==================================================================
Findings        Source
==============  ==================================================================
DR-1 to DR-13   the architecture plan
DR-14 to DR-16  the corrected plan, read a second time
DR-17 to DR-24  the early window gather, before its RTL
DR-25 to DR-29  rule statistics, SDRAM controller, capture path and MDIO master,
                after their RTL
DR-30, DR-31    the full-rate probes of the lane stages and the extractor bench's
                cycle count
DR-32           a testbench of ``RING_READ`` writes around a ring flush
DR-33           the reset rules of the SDRAM chapter against ``capture_core``
DR-34           a measurement made for DR-27
DR-35 to DR-42  the released design, for unsafe crossings, resets, constraints and
                logic that decides nothing
DR-43 to DR-52  the planned parser wire narrowing, before its RTL
DR-53           the review scenarios at the release 1.0 core clock of 81.25 MHz
DR-54 to DR-59  a reading of release 1.0
DR-60, DR-61    the routes of the grade 7 release runs
DR-62 to DR-64  resets of the host interface and the receive FIFOs, and the
                receive preamble, in the release 2.0 design
R2-1 to R2-7    the Second release section of the plan
==============  ==================================================================

Every finding is corrected in the design except the following. DR-27 is
stated in the SDRAM and capture chapter and not corrected. DR-36 was a question,
and the routed check of the QSPI pad paths written for it showed the inputs
outside the budget, so it is serious. It is corrected in the RTL and the
floorplan and passes on the QSPI pad probe and on both routed seeds of the
release run of 1aaa931 (input setup 2.20 and 2.35 ns of 3.7 ns). DR-37 is a
limit of the timer that the crossing check bounds on its own, and DR-38 is
corrected by removing the two lines. R2-1 applies to the
deep select loop, which is not built, and R2-2 does not apply to the design as
built. DR-61 has no fix that keeps the clocks and stays open.

Tests in the last column are top-level testbench scenarios unless another
target is named. "Pass" means that the test ran and passed on the tree that the
row names, and otherwise on 3380b27. The scenarios of DR-17 to DR-24 passed on
d72646b as well. "Open" means that the test or the part under test does not
exist yet, and "see README" that the result is given in the Status section of
the README.

=======  ============================================  ========  ============================================  ==========================
Finding  Failing case                                  Severity  Fix                                           Covered by
=======  ============================================  ========  ============================================  ==========================
DR-1     A partner at +100 ppm sends back-to-back      serious   The transmit MAC shortens the gap to 8 bytes  ``drift`` and ``fullrate``
         frames toward a port whose tx_clk is at -100            while its FIFO holds 192 words or more of     run 4, pass
         ppm. The path gains 25,000 bytes/s, the 6 KB            following frames.
         of free FIFO fills in 0.24 s, and then about
         300 minimum frames/s are lost.
DR-2     Port 0 commits a 1526-byte VXLAN frame that   serious   The gatherer reserves the verdict entry at    ``order`` and
         drops on its fourth profile, then a 64-byte             gather start, the classifier fills that       ``unit-lane``, pass
         ARP frame that hits the first. The second               entry, and the forwarder acts only on a
         verdict is ready first and the forwarder                filled head entry.
         applies it to the first frame.
DR-3     Snap length 256 and every 260-byte frame      serious   Room for the whole record is reserved before  ``capture_flood``, pass
         flagged on all ports. Records arrive every              the copy. A record without room is dropped
         25 cycles and drain every 87, a writer that             at once and counted, and its window slot is
         copies whenever the FIFO has room holds the             freed.
         window slots, the gatherer stops and the
         receive FIFOs overflow.
DR-4     RXC stops mid-frame and returns after 1 us    serious   The commit pointer is frozen and the receive  ``clock_stop`` and
         while the port drains. A new frame is                   reset asserted at once, the port drains to    ``unit-mac``, pass
         committed, the delayed reset at 4.3 us                  the frozen pointer, and the reset is
         clears it, and its verdict is applied to the            released after the clock is good for two
         next frame.                                             windows.
DR-5     A write aborted after 5 clocks leaves the     serious   Chip select high resets the transaction       ``unit-host``
         bit counter at 5, and the next transaction              state asynchronously and its falling edge     ``qspi_abort`` and
         writes mixed data to a mixed address. A                 releases it. An incomplete word has no        ``tb-selftest``, pass
         framing reset released through two SCK flops            effect.
         loses two bit times.
DR-6     After an odd number of accesses the request   serious   On release the core loads last-seen and its   ``core_reset`` and
         toggle is 1. A core reset clears the last-              acknowledge from the synchronized request,    ``unit-host``, pass
         seen flag and the held request runs again,              reports a request in flight as failed, and
         so a commit swaps back or a read-and-clear              keeps ``active_bank`` and ``tables_valid``
         loses counts, and the active bank returns to            under power-on reset only.
         0.
DR-7     The SDRAM needs over 100 us to initialize,    serious   Capture reads come from a buffer filled       ``sdram_reset``, pass
         more than 5,000 SCK periods, while a read               ahead, every response starts with the status
         has 16 dummy clocks. A capture read just                byte, and the dummy time covers only the
         after an SDRAM reset returns whatever is on             core-side access.
         the lines.
DR-8     An SDRAM reset alone moves the capture FIFO   serious   While the SDRAM reset is asserted the core-   ``sdram_reset`` and
         read pointer from 280 to 0 while the write              side write port and the ring pointers are     ``unit-capture``, pass
         side stays at 300, and 280 words are written            held in reset, records are dropped and
         again from mid-record.                                  counted, and ``ring_flushed`` is set.
DR-9     With the node table in EBR the select loop    serious   The EBR output is registered and frames are   ``ooc-parser`` passes on
         has 7.71 ns of cell delay in the 11.11 ns               interleaved on a loop of several cycles, so   c768f84 (128.42 MHz on
         period, which leaves 0.34 ns per net for ten            a lane still resolves three transitions per   the committed seed, 121.40
         nets, one of them with a fan-out near 3,000.            cycle. The loop has three cycles and nine     to 129.15 on the others);
                                                                 slots as built, and its select stage six      ``fullrate`` 1.898 us and
                                                                 LUT levels.                                   ``worst_case``, pass
DR-10    Two hash choices with buckets of two fill to  minor     The rule capacity is stated as about 1,800    ``test_capacity_2048`` in
         about 90%, so 2,048 rules do not fit.                   and the compiler refuses a set it cannot      ``unit-compiler``, pass
                                                                 place.
DR-11    Discard counts kept in rx_clk are cleared by  minor     One toggle per discard reason crosses into    ``discard_counts`` and
         the recovery reset, and a snapshot never                core_clk, where the counts are kept.          ``unit-mac``, pass
         completes while the clock is stopped.
DR-12    QSPI cannot stall and the loader has no RAM,  minor     Sticky ``swap_busy`` and ``write_refused``    ``swap_refuse`` and
         so a table write during a swap is lost and a            bits, and a commit is refused while either    ``unit-host``, pass
         later commit activates a mixed image.                   is set.
DR-13    The gatherer's worst case was taken as        minor     Corrected, the margin is 1.49 at 90 MHz.      the lane load arithmetic
         frames just over 256 bytes at 59 MHz. It is                                                           of the Specification
         253-byte frames at 60.4 MHz.                                                                          chapter
DR-14    RXC of ports 6 and 7 reach their IDDRX1F      serious   Their data inputs carry 0.50 ns more delay,   ``check_rx_clock_routes``
         through fabric routing from GR_PCLK pins.               and a post-route check bounds each of these   on ``rx-clock-probe``,
         nextpnr picks their clock buffers in its own            routes to 0.45 to 1.05 ns and fails the       pass: ports 6 and 7 route
         order and does not time the route, so an                build outside. The LPF cannot place the       in 0.575 ns (port 7 was
         image can sign off while those ports sample             buffer and no other ball of bank 2 has a      1.145 ns); on the routed
         outside the data eye. On the receive probe              dedicated path, so the pre-route step         full design (run 18b),
         port 7 gets RDCC0, whose fabric entry lies              ``rx_clock_buffers`` moves each buffer to     pass, both 0.575 ns
         nine rows below the pin, and its route takes            the first free one fed by the entry next to
         1.145 ns.                                               its pin and locks the three wires to it.
DR-15    A reset of core_clk or tx_clk alone leaves    serious   Both pointers are cleared under a handshake   ``unit-mac`` ``tx_reset``
         the two pointers of a transmit FIFO apart,              and an open frame is ended with TX_ER.        and ``tx_reset`` scenario,
         so frames already sent go out again with a                                                            pass
         valid FCS.
DR-16    A read-and-clear aborted after the fetch      serious   The fetch only reads, and at the last data    ``unit-host``
         loses the counts it read, and a clear at the            clock a second request subtracts the          ``read_clear_abort``, pass
         last data clock that writes zero erases the             returned value through the counter update
         increments since the fetch.                             path.
DR-17    Port 0 receives a 64-byte frame with a bad    serious   The published pointer and the gather pointer  spec fixed, model pass;
         FCS. Its descriptor tail moves two rx_clk               carry a wrap bit, and while the synchronized  ``short_cancel``, pass;
         cycles after the eighth word, while the                 published pointer is behind the end of the    ``unit-lane-cancel``, pass
         published pointer has up to six of its eight            last descriptor taken, ``open_words`` is      on ce95a81, planted fault
         steps to go. The gatherer takes the cancel              zero. The model lets the published pointer    11 caught
         close, the next frame starts at                         of a short frame lag its descriptor. In this
         ``start + 8``, and                                      RTL the window is opened on the first
         ``published - open_start`` modulo 512 gives             published step and the cancel is taken after
         ``open_words`` of 32. A window opens on a               that, so in ``unit-lane-cancel`` the pointer
         frame not yet received, one or two stale                was behind for at most two core cycles, and
         FIFO words are read as its beats 0 and 1,               a stale read needs three because the open
         and the next frame is walked over them.                 and the read flag are registered. The guard
                                                                 still decides whether a window opens in
                                                                 those cycles. Without it a window opened
                                                                 before its frame had published a word, 158
                                                                 times in 2,400 frames at 120 MHz, and 3
                                                                 times in 12,000 at 90 MHz in a longer run of
                                                                 the same bench.
                                                                 At 80 MHz the pointer was
                                                                 never behind in 2,400 frames (on 15d2dc8),
                                                                 so the bench keeps 120 MHz as a margin case.
DR-18    The four ports of lane 0 commit 64-byte       serious   A result is handed to the extractor only      spec fixed, model pass;
         frames together, so after the publish burst             once the beat count of its ring slot, seen    ``early_extract``, pass
         each port's beats are read once in four                 one cycle late, has reached
         cycles and beat 7 is usable about 34 cycles             ``ceil(wlen / 8)``, and the extractor reads
         after the commit. Port 0 closes first with              from the next cycle. The latency bound
         IPv6, next header 59. Its walk needs beats 1            already assumes it. The model ends walks
         and 2 only and is handed out about 18 cycles            early and checks the beats that the
         after the commit. The extractor reads one               extractor reads.
         beat per cycle and takes beats 5 to 7 before
         they land, so 14 bytes of the destination
         address come from the slot's previous
         window. The model ends a walk only on a
         complete window and cannot see this.
DR-19    Same load, but port 0's walk ends with an     serious   On every path a ring slot returns only once   spec fixed, model pass;
         exception at its second node. The frame                 it is released, no read is left for its       ``early_release``, pass
         passes the extractor without a lookup, about            window and its last beat has been written,
         19 cycles after the commit, and its ring                four cycles after the last read. A committed
         slot is freed while beats 5 to 7 are still              window stops reading at ``ceil(wlen / 8)``
         to be read. Port 1 opens a window then and              beats, and the ``kind`` 3 drop takes the
         gets the slot. The late beats raise the new             same wait.
         window's beat count, so its walk reads three
         beats before they land. A ``kind`` 3 drop
         before the first commit frees its slot at
         ``frame_start`` in the same way.
DR-20    Port 1 reads the last beat of its window in   serious   A slot returns in the cycle after its last    spec fixed, model pass;
         cycle ``c`` and its cancel close comes in               beat is written, so ``window_open`` never     ``cancel_reuse``, pass
         that cycle. The ring slot returns in                    meets a late write. Should the two meet in
         ``c + 3``, port 2 opens on it in ``c + 3``,             one cycle, the clear wins and the count is
         and the stale beat is written in ``c + 3``              zero.
         too. ``window_open`` clears the beat count
         and ``beat_write`` raises it in the same
         cycle, and the specification does not say
         which wins. If the raise counts, the new
         window is one beat ahead of its data.
DR-21    Before the first commit, port 0's frame       serious   One mark register serves void, lost and       spec fixed, model pass;
         reaches ``frame_start`` with                            ``kind`` 3 marks. A cancel, a cut or a        ``mark_contention``, pass
         ``tables_valid`` low in the cycle in which              ``kind`` 3 start loads it only when it is
         the control path takes the cancel close of              empty or being written, the control path
         port 1's bad-FCS frame. Both need                       before ``frame_start``, so at most one mark
         ``drop_write`` and ``ring_release``, each               waits and ``ring_release`` carries one
         one write per cycle. Marks also wait for                request per cycle.
         cycles without a classifier verdict, and
         exception frames give verdicts in
         consecutive cycles while cancels go on, but
         no depth or stall is given for waiting
         marks. A lost void mark leaves its entry
         unfilled and stops the port's forwarder, and
         a lost release loses a ring slot for good.
DR-22    At 65.4 MHz the four ports of a lane start    minor     The term is derived with the publish burst    spec fixed, model pass;
         253-byte frames together. Each publishes its            of four ports, ``X + B = 51 - 48 ns / T``     ``latency_burst``, pass
         first 8 words in one burst, and the round               above 78.125 MHz (69-byte frames) and
         robin then reads a port every 4 cycles (61.2            ``166 - 1520 ns / T`` below (253-byte
         ns) while its words arrive every 64 ns, so              frames). With the forwarder's 4 cycles and
         the backlog shrinks by 2.8 ns a word. Word              the 18-cycle term itemized as 21, the sums
         31 is read about 127 cycles after the burst,            are 273 and 274 cycles (3.06 and 3.45 us) at
         22 cycles after the synchronized commit, and            90 and 80 MHz, and the floor is 71.5 MHz.
         the last beat is usable 26 cycles after the
         sync instead of 9. The sum is 277 cycles,
         4.26 us. At 80 MHz the burst delays the last
         beat of 72-byte frames by about 30 cycles
         against the stated 10.5, which their shorter
         extraction covers at 80 and 90 MHz.
DR-23    Port 2 has counted an odd number of FCS       minor     The core ignores a port's discard toggles     spec fixed, not in the
         errors, so its FCS toggle is 1. Its receive             from the freeze until its read side is        model;
         clock stops and the monitor asserts the                 cleared, and clears their synchronizers with  ``clock_stop_counts`` and
         receive reset at once, which clears the                 it. A toggle sent before the stop has         ``unit-mac``, pass
         toggle. ``toggle_sync`` sees the edge and               crossed long before the 32 cycles that
         ``rx_fcs_errors`` counts a frame that never             declare the loss.
         arrived, although a clock loss counts in no
         discard counter. The synchronizers are
         cleared only at the end of the drain.
DR-24    The Interface chapter says that a frame       minor     The Interface chapter states both rules at    spec fixed, model pass;
         gathered in the cycle a commit is accepted              ``frame_start``, the frame's entry into the   ``swap_mid_gather``, pass
         uses the previous bank, and that frames                 parser after its commit.
         gathered before ``tables_valid`` is set are
         dropped with ``kind`` 3. A frame is now
         gathered while it arrives and takes its bank
         at ``frame_start``. A window half gathered
         when the first commit is accepted is parsed
         with the new tables, while a testbench
         written from that chapter expects a ``kind``
         3 drop, or the previous bank after a later
         commit.
DR-25    A read-and-clear burst sends the packets      serious   The slave keeps a read-and-clear request in   ``unit-host``
         word of rule 5 ready, and at its last data              flight until it is answered, sends it again   ``statistics_clear_reset``,
         clock the request for word 2 carries its                unchanged after a failed answer, and sends    ``statistics_clear_reset_hit``
         clear. A core reset asserted in the next                no held or repeated clear while the core is   and the ``unit-stats`` clear
         core cycle stops that request before it                 in reset. ``host_core`` answers a rule clear  scenario, pass on 343044e
         executes, and the release reports it failed.            at the edge at which ``rule_stats`` writes
         The slave holds only the clear of word 1, so            the subtraction back, reading the rule of
         the packets sent stay in the count and are              the clear when the request reads no rule, so
         returned again. A reset that starts after               an answered clear is never lost.
         word 1 is answered makes the slave hold the             ``rule_stats`` issues a subtraction ahead of
         clear of word 0, but it sends the clear at              the lane hits of its cycle, so no hit delays
         once into the core in reset, where it is                the write-back past that edge.
         lost in the same way. The Interface chapter
         says that such a subtraction takes effect.
DR-26    A capture read takes ring word W in execute   serious   ``capture_take`` leaves a flop under the      fixed in ``host_core``;
         cycle ``x``. ``host_core`` holds W under the            power-on reset, like the held words, so that  ``unit-host``
         power-on reset, but ``capture_take`` is a               every word that ``host_core`` holds is taken  ``capture_take_reset``, pass
         core reset flop, and a core reset asserted              from the buffer exactly once.
         in cycle ``x + 1`` clears it before
         ``capture_core`` sees it. The read buffer
         keeps W available, so after the release the
         next capture read sends the held W and then
         takes W again. The host gets W twice as
         ready words, and every later record is
         misframed.
DR-27    Snap length 0 and a flood give records of 4   minor     None. Measured, the read bursts come every    ``unit-capture``, record
         words. The host reads each record in one                66 clocks as derived. With the ring writer    lengths with host reads,
         capture transaction and then writes                     of DR-34 the capture writes get 78.32% of     pass on 0f0975a
         ``RING_READ`` past it, about 82 SCK periods             the clocks, 2.51 Gb/s, and the efficiency is
         or 164 sdram_clk clocks per record. Each                90.43%, because the read bursts lose 5.3
         write restarts the buffer, which refills in             clocks each on average and not 9. The
         bursts of 4, 8 and 8 words or of 8 and 8, so            Bandwidth section states the figures. The
         2.5 read bursts go out per record, one every            restart is kept, because ``host_core`` drops
         66 clocks and not every 128. At 9 lost                  the words it holds ahead at every
         clocks per burst the capture writes get 544             ``RING_READ`` write.
         of 750 clocks, 2.32 Gb/s against the 2.73
         Gb/s of the Bandwidth section, and the
         efficiency is 84.7% against 91.4%.
DR-28    ``initialized`` crosses from sdram_clk to     minor     A row for ``initialized``, a level through    row added to the crossings
         core_clk through the ``sync_bit``                       ``sync_bit`` cleared by the hold, bound 10.0  table; routed check with
         ``u_initialized`` of ``capture_core`` and               ns.                                           ``check_crossings``
         opens every capture decision, but the
         crossings table of the Specification chapter
         has no row for it, so its synchronizer and
         bound are not stated.
DR-29    The crossings table bounds the transfer from  minor     The check gives the capture clock its own     ``check_crossings`` judges
         the capture clock to sdram_clk at 5.5 ns.               domain, bounds its path to sdram_clk at 5.5   the transfer against
         ``check_crossings`` names a domain by                   ns and fails when that pair is not found.     5.5 ns and requires it
         matching ``sdram`` in the clock name, so
         ``sdram_capture_clk`` and sdram_clk fall
         into one domain and the path is skipped as
         internal, while nextpnr reports it only as a
         cross-domain delay. A transfer register
         routed 6 ns from its DQ capture register
         passes the release check and takes the read
         word late.
DR-30    Four ports of a lane send 64-byte frames      minor     The classifier raises ``fv_release`` three    ``drift_64`` (``make
         that each try four profiles. The classifier             cycles before it takes a frame, and the       fullrate``): shortest
         reads the field vector in place in the                  extractor reads the next frame's last beat    verdict spacing 9 cycles
         extractor's output register, so the next                from then on. Verdicts are ``2 P + 1``        in both lanes, 0 lost
         frame's last beat waits until the classifier            cycles apart, 9 with four profiles, as the
         has taken the frame, and then takes four                Lane load row states.
         cycles to reach the register. Verdicts come
         13 cycles apart, a need of 77.4 MHz against
         the 53.6 MHz of the Lane load table, which
         leaves a margin of 1.03 at 80 MHz.
DR-31    A 32-beat window reaches the extractor,       minor     The Lane load row and the latency sum count   extractor unit bench, 16
         which takes the next result only once it is             ``B + 2`` cycles. The three extractions of    windows in 548 cycles;
         idle and loads it a cycle later. A frame of             the other ports take 102 cycles, the total    ``worst_case`` checks its
         ``B`` beats holds it ``B + 2`` cycles, 34               is 272 at 90 MHz and 273 at 80 and 78.125     derived sum against 272
         here, while the Lane load row and the                   MHz, and the floor is 71.2 MHz.
         latency sum count 33, so the sum is 3 cycles
         short at every clock.
DR-32    The host writes ``RING_READ`` in the core     serious   The restart is suppressed only while          ``unit-capture-flush``, a
         cycle after the ``ring_flushed`` pulse of an            ``flush_pending`` is set and ``flush_wait``   write at each cycle from
         SDRAM reset. ``host_core`` keeps the value,             is below 3, which covers a write up to the    two before to four after
         and ``ring_read_written`` reaches                       pulse, the writes that the flush clears. A    the pulse, pass
         ``capture_core`` a cycle later, while                   later write restarts the buffer.
         ``flush_pending`` still closes decisions for            ``flush_pending`` still closes decisions
         the room flags. The read buffer is not                  for two cycles after the pulse.
         restarted, so ``RING_READ`` reads back the
         written value while the capture words come
         from ring word 0.
DR-33    An SDRAM reset marks the jobs queued in the   minor     The number of staged verdicts and queued      ``capture_reset`` and
         capture lanes stale, and the SDRAM chapter              jobs after each edge is kept in the power-on  ``unit-capture``, pass on
         has them dropped and counted when the copy              domain, and the first core_clk edge in a      1466219 and c11cee2
         reaches them. A core reset that comes first             core reset adds it to ``CAPTURE_DROPS`` and
         clears them, as it clears every staged                  pulses ``capture_drop``. The Interface and
         capture verdict and every job not yet                   SDRAM chapters state the count.
         committed, and none of them is counted.
         After core resets in a capture flood,
         ``CAPTURE_DROPS`` plus the records in the
         ring falls short of the flagged frames.
DR-34    Both capture lanes are flooded with 4-word    minor     Each lane keeps a copy of the sequence        ``unit-capture``, record
         records (snap length 0), so the records                 number and length of its next record, read    lengths, pass on 0f0975a,
         alternate between the lanes. After each                 from entry 1 while another record streams,    fail on ec923f6
         record the ring writer checks the head of               and the writer starts the lane whose copy is
         the same lane again, fails, and checks the              next. Records of 4 to 20 words get 98.40% of
         other lane, 10 sdram_clk clocks per record,             the clocks, as sequential records do, where
         one failed check each. The capture writes               they got 40.0% to 94.0%.
         get 40.0% of the clocks, 1.28 Gb/s, and
         records of 4, 5 and 8 words stay below the
         70% that the Specification chapter assumes,
         where it gives the ring writer 2.73 Gb/s or
         more.
DR-35    An SDRAM reset alone asserts ``hold`` of      serious   Every data use reads a clocked copy,          ``make review-reset-data``
         ``capture_core`` without a clock, from                  ``hold_level`` from the ``sync_bit``          failed on e18e1e8 with 12
         ``u_hold``. Apart from the pointers that it             ``u_hold_level`` and ``restore_level`` from   edge detectors (5 on
         resets, ``hold`` is data for 106 flip-flop              ``u_restore``, both preset by the power-on    ``hold``, 7 on
         bits that it does not reset: the flush                  reset. The flush and the cut are found from   ``restore``) and 106 bits
         detector ``hold && !hold_seen``                         two flip-flops of these copies, and the       on ``hold``, and passes on
         (``flush_pending``, ``flush_wait``,                     count of the edge before a core reset is      03e9e7e with none.
         ``ring_flushed``) and, in both copy engines,            carried two edges to meet its cut. ``hold``   ``unit-capture``,
         ``state``, ``copy``, ``head``, ``stale``,               drives reset pins only. The reservation and   ``unit-capture-flush``,
         ``window_read``, ``fifo_write`` and the slot            fill pointers still reload on ``restore``     ``sdram_reset``,
         release. An assertion inside the setup                  itself, because the reload repeats at every   ``capture_flood`` and
         window of a core edge can reach some of                 edge of the reset and the one after it, so a  ``capture_reset`` pass,
         these bits and not others. If ``hold_seen``             split edge is overwritten at the next. The    and a copy that cuts one
         takes it and ``flush_pending`` does not,                flush now pulses at the fourth edge after     edge early loses drops in
         ``ring_flushed`` never pulses, so                       the hold ends and the cut comes at the third  ``unit-capture``, pass
         ``RING_READ`` and the held capture words                edge in the reset, as the SDRAM chapter
         stay while the ring restarts at zero, and               states.
         the host is not told, which is the failure
         of DR-8. If ``copy`` takes part of its
         increment, the engine copies and releases
         jobs that were never queued and frees window
         slots that live frames hold. The count of
         DR-33 has the same form: the core reset sets
         ``restore`` without a clock, and ``restore
         && !restore_seen`` decides ``cut`` and
         ``capture_drop``, so an assertion that
         ``restore_seen`` takes first loses the count
         of the cut jobs. In the image the SDRAM and
         core domains are reset only with the
         power-on reset, which presets ``hold_seen``
         and clears the count, so both faults apply
         to the resets of one domain alone that the
         Resets section specifies and the testbench
         applies.
DR-36    Each ``qspi_io`` input feeds four or five     serious   A post-route hook measures every QSPI pad     ``make
         LUT inputs and a flip-flop in                           path of each full route, with the pad         unit-qspi-io-routes``
         ``qspi_slave``, the output enable reaches               buffers and the SCK tree, and the route       rejects a delay file with
         each pad through an inverter in ``ipf_top``,            checks fail a seed outside the budget         a fault of each kind.
         and the outputs leave fabric flip-flops, so             (Specification chapter, External timing       ``make review-qspi-probe``
         no QSPI pin has an I/O register. The QSPI               budgets). The data and a release register     on e8ea39e, seeds 1 to 5:
         section still assumes 1.0 and 2.0 ns of                 per line are in the I/O logic of the pads,    inputs need 1.78 to 1.98
         input setup and hold and 3.0 to 7.0 ns from             which leaves the outputs about 2 ns inside    ns of setup against 3.7 ns
         SCK to an output pin, and                               the assumed window. The inputs and chip       (4.36 to 4.82 ns on
         ``check_crossings`` skips every ``<async>``             select cannot be registered there without     f724142), outputs 4.31 to
         path, so no run has measured them. Routed               one more clock per transaction (Host          5.04 ns. ``make
         alone on its balls (seed 1), ``qspi_slave``             interface chapter, Pads). Each ``qspi_io``    unit-qspi-inputs``,
         takes 3.85 ns from the ``qspi_io[3]`` pad               bit therefore reaches its flip-flops through  ``unit-host``,
         through four LUTs to a flip-flop, while                 one LUT at most, every decision at the clock  ``unit-host-planted`` and
         nextpnr gives SCK 0.25 ns from its pad to               of a pin nibble is taken from flip-flops set  ``formal-qspi-equiv``
         the clock buffer and 0.00 ns on to every                a clock ahead, and the floorplan holds the    pass. The release run of
         flip-flop. In the timer's own model the                 cells behind the pads within six tiles of     1aaa931: input setup 2.20
         input therefore needs about 3.6 ns of setup             them.                                         and 2.35 ns, outputs 4.31
         at the pins, which leaves 0.1 ns of the 2.7                                                           to 5.04 ns on seeds 1 and
         ns margin, and the full design can place                                                              5, pass
         this logic farther from the pins. The enable
         flip-flop reaches a pad in 2.66 ns before
         the output buffer. The model leaves out the
         pad buffers and the real SCK tree, so do the
         margins hold?
DR-37    ``rx_buffer`` keeps its descriptors in LUT    minor     The Clock crossings section bounds each       ``make unit-crossings``, a
         RAM written on rx_clk and read without a                descriptor read to three core periods from    slow descriptor read and
         clock into core_clk logic. nextpnr 0.11.1               its write, and ``check_crossings`` holds      an unlisted LUT RAM are
         has no timing arc from a LUT RAM's write                every LUT RAM read into another clock that    rejected, pass; ``make
         clock to its read data, so it reports no                the routed netlist shows to its listed        lutram-probe`` on 35d1c12,
         rx_clk to core_clk path through the                     bound, and fails on one that is not listed.   8.03 ns of 37.5 ns, pass;
         descriptors, and ``check_crossings`` judges             LUT RAMs read on their own clock stay timed   the check by hand on the
         that crossing on the Gray tail alone while              from the read address.                        grade 7 route of 56610c5,
         the Clock crossings section bounds it to 8.0                                                          seed 5, 11.20 ns, pass;
         ns. A descriptor is read three core edges or                                                          ``make
         more after its write, so only a route longer                                                          review-lutram-probe``
         than two core periods would fail. The same                                                            still shows the timer's
         gap leaves LUT RAMs read in the cycle after                                                           gap
         their write, such as the verdict queue
         entries, timed from the read address only.
DR-38    ``timing.lpf`` carries ``BLOCK RESETPATHS``   minor     The two lines are removed. The Clocks         ``make
         and ``BLOCK ASYNCPATHS``. With and without              chapter states how reset recovery and         review-block-probe``
         them nextpnr 0.11.1 reports the same worst              removal are timed, and ``make flowcheck``     fails, one reset path is
         path into a reset (LSR) input, so they                  rejects any line of ``timing.lpf`` other      reported without the lines
         exclude nothing in this flow, while a                   than a ``FREQUENCY PORT``.                    and one with them. ``make
         reader, or a tool that honours them, takes                                                            flowcheck`` rejects the
         reset recovery as unchecked. Because LSR is                                                           two lines
         timed as a register input, the reset                                                                  (``tests/cases/flow``)
         crossings into rx_clk and tx_clk, which the
         Clocks chapter lists without a bound, are
         held to their clock pair's bound by
         ``check_crossings``.
DR-39    ``too_long`` of ``mac_rx`` is set only when   minor     The register is removed. The length count     ``make
         a byte arrives with ``length`` above 1526,              stops at 1527, so the compare with 1526       review-formal-mac-rx``
         and ``length`` then stays at 1527. Both of              alone decides the last partial word in        proved on 8574c5d that
         its uses, the last partial word in                      ``FINISH`` and the oversize decision in       ``too_long`` implies a
         ``FINISH`` and the oversize decision in                 ``DECIDE``, as before.                        length above 1526, failed
         ``DECIDE``, also compare ``length`` with                                                              on its planted copy, and
         1526, so the register never changes an                                                                was removed with the
         outcome.                                                                                              register. ``unit-mac`` (12
                                                                                                               scenarios, 14 planted
                                                                                                               faults), ``sim-short`` and
                                                                                                               ``sim-units`` pass on
                                                                                                               6c4eb7f, and ``make
                                                                                                               ooc-mac`` meets its
                                                                                                               targets (rxc 208.8 MHz on
                                                                                                               seed 1, 220.8 before),
                                                                                                               pass
DR-40    ``port_ready`` (``running`` of the clock      minor     The ``running`` flip-flop of the clock        ``unit-mac`` and
         monitor) has no load. The Resets section                monitor and the ``running`` and               ``unit-lane-cancel`` pass
         gives ``port_ready`` low as what the core               ``port_ready`` ports of ``rx_buffer`` are     on 6c4eb7f, and a Yosys
         sees while a receive side is in reset, but              removed. ``port_mac`` drives ``port_ready``   ``equiv_induct`` of
         it ends on a wire of ``ipf_top`` that only              from ``~receive_hold``, which ``running``     ``rx_buffer`` against
         the testbench reads, so the eight flip-flops            always equalled, for its testbench, and no    8574c5d, without the two
         are removed in synthesis. The core is kept              unit reads it. The Resets section names       ports, proves its 1,037
         off the partial frame by ``freeze`` and the             ``freeze`` and ``port_status[1]`` instead.    matched signals equal,
         frozen descriptor tail.                                                                               pass
DR-41    ``rate_good`` of the clock monitor includes   minor     The term is removed.                          A Yosys ``equiv_induct``
         ``!timeout``, and each of its three uses has                                                          of ``clock_monitor``
         the form ``timeout || (window_end &&                                                                  against 8574c5d, without
         !rate_good)``, in which the term cannot                                                               ``running``, proves all 44
         change the result.                                                                                    matched signals equal and
                                                                                                               fails on a copy without
                                                                                                               the ``timeout`` term of
                                                                                                               the loss test.
                                                                                                               ``unit-mac`` passes on
                                                                                                               6c4eb7f, pass
DR-42    The extractor drives ``ring_free`` and        minor     The two ports and their five flip-flops are   ``unit-lane`` (16 windows
         ``ring_free_slot`` from five flip-flops, and            removed. The extractor unit bench releases    in 548 cycles, as before),
         ``lane`` connects them to wires named                   its slots in the cycle after their last       ``unit-lane-cancel`` and
         ``*_unused``, because a ring slot is                    read, as the ports did.                       ``unit-lane-model`` pass
         released with its verdict, by the capture                                                             on 6c4eb7f, and a Yosys
         writer or by the gatherer. The flip-flops of                                                          ``equiv_induct`` of
         both lanes decide nothing.                                                                            ``extractor`` against
                                                                                                               8574c5d proves its 4,749
                                                                                                               matched signals equal,
                                                                                                               pass
=======  ============================================  ========  ============================================  ==========================

Parser wire narrowing
---------------------

The change of the Parser wire narrowing chapter was read as a plan against
the RTL, documents, checks and run records of 12df75d. The findings are
numbered on from the table above and graded by the same rule, and the fix and
test columns give the change as built.

=======  ==============================================  ========  ==============================================  ==============================
Finding  Failing case                                    Severity  Fix                                             Covered by
=======  ==============================================  ========  ==============================================  ==============================
DR-43    ``unit-lane-model`` and the third step of       minor     ``LANE_NEIGHBOURS`` names the file. The         ``lint-lane``,
         ``lint-lane`` build the lane from                         ``result_sub`` row of the list of registers     ``unit-lane-model``,
         ``LANE_NEIGHBOURS`` in ``mk/lane.mk``, which              that must stay apart is replaced by the three   ``sim-review`` (31 of 31),
         names ``parser_lane.v`` and ``parser_unit.v``             ``slot_select`` copies of                       ``four-state-top``,
         only. With ``parser_directory.v`` added to                ``parser_directory``. The checks that reach     ``tb-coverage`` (97.6% of
         ``PARSER_RTL`` and ``flow/ooc/parser_lane.ys``            the module are named in the Parser wire         2,784 lines) and
         alone, as planned, both stop on an unknown                narrowing chapter.                              ``merged-registers`` (107
         module, where the note says they pass as they                                                             groups, none that must stay
         stand. ``make merged-registers`` lists                                                                    apart) on c93e47b, pass;
         ``u_parser.choice[*].result_sub`` as copies                                                               ``netlist-smoke`` on c93e47b,
         that must stay apart. A 9:1 choice by                                                                     pass
         ``result_slot`` removes them, and the script
         then fails on an entry that matches no
         register.
DR-44    A node has valid descriptors ``j`` = 0 and 2    minor     The hand-made image                             ``unit-parser`` on that image
         that both name slot 5, with offsets 2 and 6.              ``tests/cases/parser/descriptors.img`` holds    on 091ecb5, pass, and a bench
         The model and the Data formats chapter fill               nodes with two, three and four valid            that expects the lowest ``j``
         the slot from ``j`` = 2, and so does today's              descriptors on one slot, in both orders of      fails
         decode. A moved decode that keeps the first               offset, and a slot of 24 to 31 between two
         match, as the transition tree does, takes                 that share one. The highest-``j`` rule is kept
         ``j`` = 0 and still passes every check that               and named in the Microarchitecture chapter.
         the note lists. Every image under test comes
         from the compiler, which refuses such a node,
         and the bench's random graphs draw distinct
         slots within a node (``used`` in
         ``tb_parser_lane.cpp``).
DR-45    The note adds a hand-made image with            minor     The bench's walk skips slots above 23, as       ``unit-parser`` on that image
         descriptor slots 24 to 31 to ``unit-parser``.             ``extract`` of the model does. The image keeps  on 091ecb5, pass, and a bench
         The bench's own walk writes                               the span rule, and ``unit-parser`` loads it     that folds slots 24 to 31 onto
         ``result.directory[d.slot]`` for every valid              with ``descriptors.frames`` from                16 to 23 fails
         descriptor into an array of 24, and                       ``tests/cases/parser``.
         ``graph_from_image`` takes the slot as five
         bits, so slot 27 writes past the array and the
         expected directory depends on what lies beyond
         it. A descriptor that reaches past its node's
         span also fails the compare whatever the RTL
         does, because the model reads zero past
         ``wlen`` while the RTL's 8-bit address wraps.
DR-46    The note has the descriptor copies written by   serious   The copies are written from ``table_write``,    ``unit-parser`` resets 0 to 2
         the table loader's node write. ``node_write``             ``table_address`` and ``table_descriptors`` of  cycles after a node write on
         of ``table_loader`` is one register ahead of              ``parser_lane``, the registers that write the   091ecb5: 0 and 1 keep the old
         ``table_write`` in ``parser_lane``, which                 units, and only ``table_write`` has a reset.    record, 2 lands the new one,
         writes the units. A core reset asserted in the                                                            never mixed, pass;
         cycle after ``node_write`` clears                                                                         ``core_reset`` on c93e47b,
         ``table_write``, so the copy takes the new                                                                pass
         descriptors while the unit keeps the old
         select fields. The same window opens the other
         way if the long bus to the copies gets a
         register of its own under reset.
         ``write_refused`` is set, but a commit after
         ``STATUS_CLEAR`` is accepted with the shadow
         bank as it stands (Interface chapter, Requests
         that meet). That bank then holds a node that
         no image wrote, against the rule that a partly
         assembled record is discarded (Specification
         chapter, Resets).
DR-47    The note gives ``parser_directory`` no reset    minor     The start decode and the valid bits take no     ``unit-parser`` nine resets,
         rule. Logic beside the extractor takes a local            reset. The copies of ``record_d`` are reset     each with a ``frame_start`` in
         reset copy that is released a cycle after the             with ``core_reset``, asynchronously, as         the first cycle after release,
         lane (``extractor_reset`` in ``lane.v``),                 ``record_d`` is. The rule is stated in the      on 091ecb5, pass;
         because nothing can reach it sooner.                      Parser wire narrowing chapter.                  ``core_reset`` and
         ``frame_start`` can, since ``slot_free`` is                                                               ``four-state-top`` on c93e47b,
         all ones from the first cycle after release.                                                              pass
         If the valid bits keep no reset, as today, and
         their clear or a registered copy of the start
         decode sits under such a copy, a frame started
         in that cycle keeps the valid entries of the
         frame that its slot held before the reset, and
         its field vector carries their bytes.
DR-48    The note names two crossing hops and measures   minor     Every net into the module is listed with its    ``ooc-parser`` on c93e47b,
         them in ``ooc-parser``. ``parser_directory``              source. The select is kept as three one-hot     pass (122.31 MHz on the
         also takes the units' exception registers,                copies in the module, loaded with               committed seed); no path
         ``frame_start`` and ``frame_slot`` from the               ``load_result``, and the start decode is        through a hop among the 40
         gatherer into the clear of 216 valid bits, the            registered there.                               worst estimated paths of run
         descriptor write bus, and ``result_slot`` from                                                            32
         the hand-off queue as the select of a 9:1
         choice of 267 bits. Alone, that choice takes
         1,879 LUT4 under ``synth_ecp5 -nowidelut``,
         and three of its four select bits drive 275 to
         277 LUT inputs each. Today ``result_sub`` is
         kept in three copies for this reason.
         ``ooc-parser`` places ``parser_lane`` without
         the extractor, so the module lands by the
         units and no hop is measured at its full-size
         length.
DR-49    The note puts the hottest tiles of the          minor     The aim is stated as fewer wires from the       runs 32 and 33 in the
         full-size routes on RAM row 22. The run record            units toward the extractor, with the block RAM  Full-size place and route
         gives this from the placement congestion                  data totals of the copies. The placements of    record
         estimate of runs 29-2 and 31, and its last                the new netlist were made before any route.
         router heatmap (run 26, seed 5) put the
         overuse on the classifiers' nets (2,544) and
         the extractors' (2,310), on rows 80 to 88 and
         50 to 53, with no parser unit above 483. The
         plan brings 2,376 directory flip-flops per
         lane, the 267-bit choice, 33 bits of record
         copies, 192 row bits unless the DP16KD output
         register holds them, and 6 DP16KD per lane to
         that area. The wire table counts the units'
         RAMs only. With the copies the parser's block
         RAM data of both lanes is 2,736 + 768 = 3,504
         against 3,690, 5% fewer, and the copies sit on
         a RAM row (``y`` = 22, 46, 70 or 82) wherever
         the extractor is. The token, 23 of the 290
         result bits, still comes from the select in
         ``parser_lane``.
DR-50    The risks give a node record of 6 DP16KD as     minor     The option is given as 12 bits (``min_len``,    the figures here
         212 bits, with ``len_base`` and ``min_len`` in            ``len_shift`` and ``terminal``) for 24 more
         LUT RAM for 192 more TRELLIS_DPR16X4. Since               TRELLIS_DPR16X4 per unit and two register
         ``6 * 36 = 216``, only 12 bits must move.                 stages. It is not built.
         Under ``synth_ecp5 -nowidelut`` a 216-bit
         ``ram_sdp`` of 128 rows takes 6 DP16KD, and
         LUT RAM of 128 rows takes 48 TRELLIS_DPR16X4
         for today's 23 bits, 72 for 35 and 80 for 39.
DR-51    The note gives the offer cycle but not the      minor     The choice loads in every cycle.                ``unit-parser`` shortest-offer
         rule that keeps it. The choice must sample the            ``parser_lane`` stops the simulation if an      case on 091ecb5 on both
         entries in the cycle after ``result_slot``                entry of the held result's slot is written.     builds, pass;
         loads, and a choice register enabled with                 The fallback register is not built, and every   ``early_extract`` and
         ``load_result`` offers the previous slot's                figure that it would move is given in the       ``worst_case`` on c93e47b,
         directory. With the fallback register on the              chapter.                                        pass
         record stream, the last node's entries are
         written at the end of D + 2, the edge at which
         the choice samples them, so a walk that ends
         after its window has landed is offered without
         them, for example without the ports and flags
         of the reference graph's terminal TCP node.
         The note says only that the offer moves a
         cycle later. The Latency section's case of a
         close that finds the nine slots full counts a
         hand-off 75 cycles after the earlier frame's,
         which moves as well.
DR-52    The extractor takes each result into registers  question  The cycle is kept. The lane load and latency    ``worst_case`` and
         before its request stage, because the parser's            figures count it and hold with it, and the      ``fullrate`` (``drift_64``
         result select is too far away to feed the                 request stage then starts from registers of     1.315 us) on c93e47b, pass
         request logic directly (``extractor.v``), and             its own (Microarchitecture, Extractor).
         that cycle makes a frame of ``B`` beats hold
         it for ``B + 2`` cycles. The plan registers
         the choice beside the extractor, so the reason
         goes, and keeps the cycle. At ``B + 1`` the
         extractor would need 60.4 MHz at 253 bytes
         against 62.3, and the latency sum would lose
         four cycles, one in the result term and one in
         each of the three 34-cycle extractions. Is the
         cycle kept on purpose?
=======  ==============================================  ========  ==============================================  ==============================

The reading also checked the field positions and widths of the node record,
the narrowed record, the descriptor word and the directory entry against
``table_loader``, ``parser_unit`` and the Microarchitecture chapter, and
recomputed the plan's wire, block RAM and flip-flop sums, the 350-bit path and
148.8 M reads/s of a path hand-over, the latency totals of 272, 273 and 283
cycles, and the 71.43 MHz floor and 52.2 MHz parser need of the fallback
register. All of them hold, and its block RAM counts from Yosys are in the
Parser wire narrowing record. The cycle table was traced through
``parser_unit`` and ``parser_lane``. The pick reads ``finished`` in D + 1 and
the choice samples in D + 2, so the plan has no slack, and no record of a
slot's previous frame can land after its next ``frame_start``. Live
descriptor reads never meet a write, because the loader writes only
``write_bank`` while ``swap_busy`` is low and every read of a slot falls while
the slot counts in ``bank_busy``, which the bank swap model assumes. Idle
reads can meet a write and are dropped by ``record_d``.

Release clock
-------------

DR-53 comes from the review scenarios with core_clk at the 81.25 MHz of
release 1.0.

=======  ==============================================  ========  ==============================================  ==============================
Finding  Failing case                                    Severity  Fix                                             Covered by
=======  ==============================================  ========  ==============================================  ==============================
DR-53    In ``tx_reset`` at 81.25 MHz a 134-byte frame   minor     The sent-frame handshake of ``port_mac`` is     ``tx_reset`` (15,933 checks,
         on port 3 leaves the pins whole at 1543.486               reset by the port reset alone, through reset    0 failed) with ``core_reset``,
         us. ``frame_sent`` raises the count request,              copies of its own whose core side leaves        ``clock_stop`` and
         and the transmit reset that starts at                     reset last. A transmit reset no longer clears   ``discard_counts`` on
         1543.482 us clears it before the core side has            a request that the core has not seen.           be5642f, and ``unit-mac``,
         seen it, so ``tx_frames`` reads 46 of 47 and                                                              pass
         ``tx_bytes`` 9,381 of 9,515, where the
         Interface chapter says that a transmit reset
         changes no counter. At 90 MHz the same seed
         missed the window.
=======  ==============================================  ========  ==============================================  ==============================

Release 1.0 findings
--------------------

DR-54 to DR-59 come from a reading of release 1.0, with DR-36 to DR-38 above.

=======  ==============================================  ========  ==============================================  ==============================
Finding  Failing case                                    Severity  Fix                                             Covered by
=======  ==============================================  ========  ==============================================  ==============================
DR-54    The synchronizer hops of release 1.0 take 0.96  minor     ``flow/synchronizers.py`` routes and locks      ``check_crossings`` on every
         ns against the 1.0 ns bound, an earlier                   every hop before the rest, holds each hop to a  route. The release run of
         release failed at 1.16 to 1.20 ns on two                  budget of pips found on the device (0.369 ns    1aaa931 (seeds 1 and 5) and
         seeds, and at grade 7 the release 1.0                     into M at grade 7) and moves other flip-flops   runs 56 to 63: 681 hops, worst
         placements give 7 to 17 hops of 1.11 ns (run              out of a full tile to make room.                0.83 to 0.90 ns; one
         48), so the margin depends on the router's                                                                ``reset_sync`` hop of 1.06 ns
         detours.                                                                                                  on two seeds, open. The grade
                                                                                                                   8 route stopped for want of
                                                                                                                   room finishes with the
                                                                                                                   fallback of 7e3170c (run 66,
                                                                                                                   worst hop 0.71 ns); release
                                                                                                                   run of 7e3170c: worst 0.83 ns
                                                                                                                   on seeds 1, 3 and 5
DR-55    Routes turn upward and do not come back on      serious   Router2's congestion maps put the last overuse  Runs 56 to 63 of the full-size
         about one seed in four, and every RTL change              of every such route on the entry checks beside  record: one of four routes
         moves every placement, so no release can count            block RAM row 70 or on the parser directory at  finished before the locks,
         on its committed seed.                                    the die edge. Each entry table's four block     three of four with them on two
                                                                   RAMs are locked into one column group.          netlists. The committed seed
                                                                                                                   of the release run of 1aaa931
                                                                                                                   turned upward on the parser
                                                                                                                   directory at the die edge, and
                                                                                                                   a margin for the directory
                                                                                                                   made every route turn upward.
                                                                                                                   Release run of 7e3170c: three
                                                                                                                   of four routes finish at both
                                                                                                                   grades, the committed seed
                                                                                                                   turns upward after iteration
                                                                                                                   700, open
DR-56    ``unit-host``, ``unit-capture`` and its flush   minor     Every bench takes ``CORE_CLK_KHZ`` from the     Release summary cases
         bench, ``unit-mac``, the gatherer's cancel                core PLL, and the release runs each with a bar  ``bench_other_clock``,
         bench and the MDIO bench drive core_clk at                that misses when it ran at another clock.       ``bench_no_clock`` and
         clocks of their own, so their results hold for            ``unit-lane-cancel`` keeps a named margin case  ``bench_margin_only`` miss,
         90 MHz and not for the image.                             at 120 MHz.                                     pass; ``unit-host`` passes at
                                                                                                                   76.9, 78.125, 80, 81.25, 90,
                                                                                                                   100 and 125 MHz
DR-57    ``make model`` and ``make merged-registers``    minor     Both are release bars that miss on any error,   ``make model`` on 432dfa3
         run in neither CI nor the release, and the                a missing checker or an accepted variant, and   (capture ring 3,435,491
         capture ring model as changed for DR-33 was               ``make model`` checks the capture ring model    states, 21 variants rejected),
         checked only by hand.                                     as it stands.                                   and release summary cases
                                                                                                                   ``model_no_rumur``,
                                                                                                                   ``model_timeout``,
                                                                                                                   ``model_variant_accepted`` and
                                                                                                                   ``merged_apart`` miss, pass
DR-58    Two planted faults in the early gather were     minor     Rows 13 and 14 list them with their reasons     ``make mutants`` (14 caught, 2
         found equivalent and left out of                          and are never counted as caught, and rows 15    equivalent),
         ``tests/mutants.tsv``, so the table no longer             and 16 are drawn in their place. Row 13         ``test-mutants-table`` refuses
         shows them.                                               differs in one case its reason names, which no  a row without a reason, pass
                                                                   bench covers.
DR-59    The README and chapters read as a history of    minor     The README gives each release's bars with the   Not covered by a test. Reading
         commits, so a block owner cannot find the                 commit of each figure and the open items with   of the documents
         design as built and the figures of a release.             cause and best figure. The chapters describe
                                                                   the design at the release commit, and runs
                                                                   before it and tries taken back are in
                                                                   ``runs/``.
=======  ==============================================  ========  ==============================================  ==============================

Release 2.0 route findings
--------------------------

DR-60 and DR-61 come from the routes of the grade 7 release runs of 1aaa931 and
7e3170c and from runs 64 to 66 of the full-size record.

=======  ==============================================  ========  ==============================================  ==============================
Finding  Failing case                                    Severity  Fix                                             Covered by
=======  ==============================================  ========  ==============================================  ==============================
DR-60    Seed 3 never leaves the placer's annealing      serious   The right lane region starts on block RAM       ``make flowcheck`` rejects the
         refinement: a block RAM of the right lane left            column 55, and ``flow/region_rules.py`` holds   region from column 56, pass.
         outside its region is clamped to column 56,               every block RAM region to a block RAM site      Run 65 and the release run of
         and no block RAM site of the region lies                  within one tile of each edge beyond which       7e3170c at both grades: every
         within the one-column window that the                     sites lie; ``flow/floorplan.py`` stops on a     seed placed
         refinement draws from (gdb on run 64).                    region that breaks it.
DR-61    The routes that turn upward are the ones with   serious   None that keeps the clocks: without             Runs 56 to 64 and the release
         many arcs failing slack (597 to 7,873 at                  ``--tmg-ripup`` the committed seed of 1aaa931   runs, open
         worst, against at most 157 on the routes that             routes at 72.44 MHz (run 64). The option
         finish), and timing-driven ripup routes the               stays, and the item is listed with the known
         nets of those arcs again in every iteration.              issues (items 3 and 17).
=======  ==============================================  ========  ==============================================  ==============================

Second release
--------------

The plan's Second release section was read by a reviewer given only the
requirements and the plan. The findings keep the plan's numbering.

=======  ==============================================  ========  ==============================================  ==============================
Finding  Failing case                                    Severity  Fix                                             Covered by
=======  ==============================================  ========  ==============================================  ==============================
R2-1     With a four-cycle select loop a lane parses     serious   The window ring's slot budget is derived        Not covered. The deeper loop
         twelve frames instead of nine. With every                 again at k = 4 with every frame flagged, and    is not built. The Deep select
         frame flagged at a 256-byte snap length, the              the ring must never stop the gatherer. A        loop chapter derives 17 slots
         accepted records hold their ring slots until              full-rate phase with every frame flagged runs   at k = 4 against 16, and the
         copied, and a ring that runs out stops the                at the grade 7 clock.                           phase does not exist yet.
         gatherer.
R2-2     The gatherer holds one port's read port for a   serious   None beyond keeping the rule that the           ``can_read`` of ``gatherer.v``
         run of windows and the forwarder underruns.     (not      gatherer never reads one port in two            is unchanged in this tree.
                                                         applic-   consecutive cycles, and the 8-cycle             The full-rate phases at
                                                         able)     forwarder term of the latency sum.              78.125 MHz are not run yet.
R2-3     The parser lane alone passes 106.7 MHz at       minor     The choice to deepen the loop rests on the      Runs 48 and later of the
         grade 7, so an out-of-context bar would never             in-context routes of the committed seed and     full-size record.
         decide the deeper loop.                                   one other at 80 MHz.
R2-4     273 cycles would fit 4 us down to 68.7 MHz if   minor     The Latency section gives the clock-dependent   Latency section, and the
         the sum were fixed, but the gatherer term                 term ``225 + ceil(166 - 1520 ns / T)`` below    ``worst_case`` check of its
         grows below 78.125 MHz.                                   78.125 MHz and derives the 71.2 MHz floor.      derived sum.
R2-5     The plan gave 53.6 MHz of lane load, the        minor     The extractor's 62.3 MHz (253-byte frames) is   Lane load section.
         classifier's 64-byte case, where the                      the heaviest load, a margin of 1.25 at
         extractor needs about 62.5 MHz.                           78.125 MHz and 1.28 at 80 MHz.
R2-6     The 76.9 MHz host floor did not follow from     minor     Its terms are 4 request synchronization and     Host interface chapter, SCK
         the figures given.                                        at most 16 core-side access cycles with 70 ns   limits by core clock.
                                                                   of SCK-side terms in 330 ns of dummy clocks.
R2-7     Block RAMs lie in rows, not columns, so a       minor     Each unit's block RAMs are held on a stretch    ``flow/floorplan.py``, run 50
         region per unit drawn by columns misses them.             of one RAM row.                                 of the full-size record.
=======  ==============================================  ========  ==============================================  ==============================

Reset and preamble findings
---------------------------

DR-62 to DR-64 concern the resets of the host interface and the receive FIFOs
and the preamble of a received frame.

=======  ==============================================  ========  ==============================================  ==============================
Finding  Failing case                                    Severity  Fix                                             Covered by
=======  ==============================================  ========  ==============================================  ==============================
DR-62    A host read-and-clears a rule word, and         serious   The request toggle, the held request and        ``rule_clear_power_on``;
         ``reset_n`` falls after its last data clock               clear, ``clear_in_flight`` and both toggle      ``unit-host``
         while the subtraction is held in the slave or             synchronizers have no reset, so a clear cut by  ``statistics_clear_reset``,
         its request is unanswered. The power-on reset             the power-on reset is answered failed and sent  ``statistics_clear_reset_hit``
         cleared the held clear, the request and both              again once the core runs, and no new request    and ``power_on_reset``; see
         toggles, so the returned value stayed in the              leaves until two SCK edges after the release    README
         count and was read again. Around a core reset,            (``u_power_on_sync``). Each new rule clear
         ``host_core`` and ``rule_stats`` took the                 carries a 4-bit tag, and ``rule_stats`` skips
         reset without a clock, so a reset near the                a subtraction whose tag equals that of the
         edge of a write-back could stop the answer                last one written back. ``rule_stats`` takes
         after the count was written, and the clear                the core reset on clock edges
         sent again was subtracted twice, or cut the               (``u_host_write_reset``), and ``host_core``
         write enable of the count RAM inside its setup            keeps the amount, rule word and tag of a
         window.                                                   command in registers without reset.
DR-63    The clock monitor declares a receive clock      serious   ``mac_rx`` and the write side of ``rx_buffer``  ``test-memory-resets`` and
         loss while rx_clk still runs, and the hold                take the hold on rx_clk edges through           ``unit-mac-loss``, see README
         resets the MAC and the receive FIFO write side            ``reset_sync_clocked`` (``u_rx_write_reset``).
         without a clock, at any phase of rx_clk. A                A stopped clock leaves them as they were until
         reset inside the setup and hold window of an              RXC runs again, and the hold outlasts that.
         edge that writes a packet word or a descriptor            The discard toggle sources keep the reset
         changes the write address of the packet RAM or            without a clock.
         the descriptor LUT RAM, so the write can land
         at a partly cleared address, over a frame
         committed before the loss that the drain still
         reads.
DR-64    A PHY passes a frame whose RX_DV starts with    serious   In its idle state ``mac_rx`` takes ``0xD5``     ``preamble_lengths``, see
         the SFD, with no preamble byte, which IEEE                without RX_ER straight to the frame data.       README
         802.3 clause 35 allows. ``mac_rx`` left its
         idle state only on ``0x55``, so the frame was
         ignored and counted nowhere, although the
         Interface chapter accepts zero or more
         preamble bytes.
=======  ==============================================  ========  ==============================================  ==============================
