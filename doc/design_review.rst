Design review
=============

Before design work the architecture was reviewed by working concrete cases
through it: rates, buffer depths, clock crossings, resources and pins. Each
finding below is a fault shown with its failing case, and the architecture was
corrected for every one. DR-14 to DR-16 come from a second reading of the
corrected architecture. A finding is serious when it loses, repeats or corrupts
frames or host data, or breaks a limit of the specification, and minor when it
misstates a figure or loses a count.

Tests in the last column are top-level testbench scenarios unless another
target is named. "Pass" means that the test ran and passed on the tree of the
status section of the README, and "open" that the test or the part under test
does not exist yet.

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
DR-3     Snap length 256 and every 260-byte frame      serious   Room for the whole record is reserved before  ``capture_flood``, open,
         flagged on all ports. Records arrive every              the copy. A record without room is dropped    capture not built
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
DR-7     The SDRAM needs over 100 us to initialize,    serious   Capture reads come from a buffer filled       ``sdram_reset``, open,
         more than 5,000 SCK periods, while a read               ahead, every response starts with the status  SDRAM not built
         has 16 dummy clocks. A capture read just                byte, and the dummy time covers only the
         after an SDRAM reset returns whatever is on             core-side access.
         the lines.
DR-8     An SDRAM reset alone moves the capture FIFO   serious   While the SDRAM reset is asserted the core-   ``sdram_reset``, open,
         read pointer from 280 to 0 while the write              side write port and the ring pointers are     SDRAM not built
         side stays at 300, and 280 words are written            held in reset, records are dropped and
         again from mid-record.                                  counted, and ``ring_flushed`` is set.
DR-9     With the node table in EBR the select loop    serious   The EBR output is registered and frames are   ``ooc-parser`` 110.11 MHz
         has 7.71 ns of cell delay in the 11.11 ns               interleaved on a loop of several cycles, so   on the committed seed,
         period, which leaves 0.34 ns per net for ten            a lane still resolves three transitions per   fails; ``fullrate`` 2.001
         nets, one of them with a fan-out near 3,000.            cycle. The loop has three cycles and nine     us, pass; worst-case sum
                                                                 slots as built.                               open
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
=======  ============================================  ========  ============================================  ==========================
