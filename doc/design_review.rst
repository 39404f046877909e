==========================
Zabrze-SCD design review
==========================

The plan was reviewed before any design work by reading it against the
requirements and working concrete cases through it: ordinary operation,
limits and errors, mode changes, and the area, timing and routing budgets.
Rows DR-1 to DR-14 are the findings of that review of the plan. Rows R2-1 to
R2-4 were found later by the same kind of reading, in the reset and restart
cases. Row B-1 was not found by review. The testbench's both_resets run
found it in an earlier version of the AHB slave, and its fix changed the
slave's synchronizers, so it is kept here with the others. Every fix is part
of the Zabrze-SCD specification.

The last column names the testbench run (test=...), RTL assertion or run
record that covers the row. "Passed in" a testbench run means that the run
passes on the current RTL, with every RTL assertion compiled in. "Passed in"
a run record means that the record shows the result. Where a result is
still open, the row says so.

Several later changes of the implementation have not had this review: the
lanes moved inside ``scd_frame_dft``, the Booth lane multipliers, the copied
select and distance registers of the profile loop, and the steering strip
with the 135 um corridor. The RTL was frozen without that review, so these
changes rest on the bench, the equivalence and rtl proofs and the sign-off
runs alone.

.. list-table::
   :header-rows: 1
   :widths: 4 12 30 7 27 20

   * - ID
     - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Offset 0 had no schedule
     - The even-offset chain rule never advances at d = 0. A block issued 475
       pairs and plane words 0 to 31 stayed unwritten.
     - high
     - Offset 0 reads one column per pair and steers it to both operands.
     - Passed in test=tones (tone in bin 9, every word against the model).
       Assertion ``pairs_per_block`` held in all nine bench runs.
   * - DR-2
     - Bank conflict at the start of even offsets
     - With odd offsets walked upward, pair (31 - d, 31) read all four banks
       and the next pair (0, d + 1) needed two columns from the even banks in
       one cycle. This happened 12 times a block (plane words 63, 122, 177
       and on).
     - medium
     - Odd offsets walk k downward and end on (0, d). Column 0 stays in the
       hold register as the start of chain 0.
     - Passed in test=tones (tones in bins 0 and 2 at word 63) and
       test=workload (532.2 cycles per block). Assertions ``single_access``,
       ``stall_respected`` and ``strobes_exclusive`` held in all nine bench
       runs.
   * - DR-3
     - Profile never cleared
     - Block 0 loaded its starting sums from ``u_prof``, which holds unknown
       values after power-up and the last totals later. A second
       integration with a zero stream read back the first one's profile.
     - high
     - The first block of every integration writes plane and profile without
       reading the stored values.
     - Passed in test=restart (zero stream right after an integration) and
       in the run record "Four-state reset simulation" (all 104 profile words
       known after the first integration).
   * - DR-4
     - Slot ownership and idle behaviour undefined
     - With length 4 and the stream running, ingest filled both slots after
       the engine stopped and held ``s_axis_tready`` low through the readout.
       The next start processed two stale blocks and one mixed block.
     - high
     - A full flag per slot. Idle ingest keeps ``s_axis_tready`` high and
       discards. START clears slots and staging and begins with the next
       complete frame.
     - Passed in test=restart (20,000 idle cycles with ``s_axis_tready``
       checked, then pattern B alone at lengths 1 and 3).
   * - DR-5
     - DONE could precede the last writes
     - DONE at the last pair's issue let a polling read reach plane word 506
       about 10 cycles later, before its write-back through a pipeline of
       about 12 cycles. The offset-25 profile write-back had no later offset
       to carry it.
     - medium
     - The engine stops after the last block and sets DONE after its last
       plane write and profile write-back.
     - Passed in test=ahb (plane word 506 and profile words 100 to 103 read
       right after DONE).
   * - DR-6
     - Bin order of the stream not stated
     - A signal at 8 samples per symbol shows its feature at offset 4 in
       ascending frequency order but at offset 24 in natural FFT order.
     - medium
     - Beats arrive in ascending frequency, beat b at (b - 16)/32 of the
       sample rate.
     - Passed in test=tones (tones 11 and 4 bins apart, read at their offsets).
   * - DR-7
     - Long integrations stall the plane sums
     - With a 10-bit fraction a cell of constant power stops growing at 2,048
       blocks and reads 51% of its true sum at 4,096.
     - medium
     - Length is limited to 1 to 1,024 blocks and the rounding error there is
       stated.
     - Passed in test=long (1,024 blocks, largest error 0.1195 against a bound
       of 0.2985) and test=ahb (LENGTH 0 and 1,025 give ERROR).
   * - DR-8
     - Orders that the bit-exact model depends on
     - Profile sums in chain order differ in the last bits from sums in k
       order (873 of 2,600 trials). Reversing the frame order in a
       half-column turns q into -q.
     - low
     - The issue order and the frame order in a half-column are fixed.
     - Passed in all nine bench runs, each of which compares all 1,118 result
       words with the model.
   * - DR-9
     - A synchronized ``hresetn`` lost transfers
     - With a two-flop release, the transfers of the first two ``hclk``
       cycles met registers still in reset and were answered OKAY, so a
       LENGTH or START write was lost.
     - high
     - ``hresetn`` is used as AMBA delivers it, released on an ``hclk``
       edge, with recovery and removal timed.
     - Passed in test=fabric_reset (LENGTH written in the first address phase
       after release reads back).
   * - DR-10
     - A malformed frame corrupted the staged frames
     - A frame ending at beat 19 left 20 words in the staging register. Every
       frame-0 word of the next half-column came from the wrong frame or bin,
       and the block had a 16-sample gap.
     - high
     - A malformed frame drops the whole block, staging refills from the
       next frame and DROPPED counts it. The model does the same.
     - Passed in test=framing (20-beat frames at frames 1, 3, 7 and 20, a
       40-beat frame at frame 5, five blocks dropped, against the model).
   * - DR-11
     - A core reset left software waiting
     - A core reset in block 5 of an integration of 16 stopped the engine
       without DONE, so ``irq`` never rose. The plane mixed five and six
       blocks, and a START during the reset was answered OKAY.
     - medium
     - ABORTED and ``irq`` on a core reset during an integration. ERROR for
       START and for plane and profile accesses while the core is in reset.
     - Passed in test=core_reset (10-cycle reset in block 5 of 16, ERROR for
       START during it and in the first cycle after it, ABORTED and ``irq``,
       then 16 blocks against the model).
   * - DR-12
     - The column buses had no route through the corner
     - Over a macro only Metal5 and TopMetal1 are free, and 256 bits need
       840 um of TopMetal1 against 784 um of macro before any strap. The
       profile macro (784 um) did not fit the 660 um notch edge, and the
       block buffer channels were closed to the east and south.
     - unbuildable
     - A placement-blocked corridor of at least 125 um carries the buses on
       Metal2 and Metal4, which cross macros only on Metal5. TopMetal1 is
       left to the straps. The profile macro moved beside the plane pair and
       ingest below the block buffer.
     - Passed in the run record "Global route without overflow" (overflow 0
       in the whole design, the corridor and the corner included, with the
       steering strip and the 135 um corridor) and in "Routed database of the
       frozen RTL" (0 detailed routing violations). The flow still lets
       signals use TopMetal1 between the straps.
   * - DR-13
     - The profile loop had about 1 ns less than planned
     - Clock to Q of 0.40 ns, setup of 0.38 ns, 260 ps of uncertainty and 5%
       derate leave about 7.3 ns of logic, 6.9 ns after the reload mux. A
       textbook float adder needs about 8 ns.
     - high
     - The exponent difference is computed a cycle early against both
       possible next exponents, and add and round are merged in a compound
       adder.
     - Passed in the run record "Profile unit placed alone" (+0.694 ns). In the
       full design the record "Profile loop in the placed design" gives
       +0.772 ns at placement, and "Routed database of the frozen RTL" gives
       +1.031 ns at the slow corner on the flow's own extraction.
   * - DR-14
     - The example outline missed 52%, and the cell estimate may be low
     - The example L of 2.079 mm² gave 53.6%. Counting the registers of the
       plan gives at least 4,100 flops and about 41,000 cells with textbook
       arithmetic.
     - low
     - The outline is set from the measured synthesis area. The datapath uses
       three-multiplier complex products, squarers and a pruned transform.
     - Measured in the run record "First synthesis" at 50,325 cells, 57% above
       the plan and inside the limit of 64,000, and in "RTL freeze" at 50,279
       cells, which size the L at 52.0%.
   * - R2-1
     - START while the engine is still finishing a block
     - A START that arrived while a block was still in the engine, after a
       fabric reset or during normal running, had no defined result.
     - high
     - The start stays pending in the core until the block and its
       write-backs have drained. The old integration's DONE is suppressed.
     - Passed in test=restart (START while busy) and test=fabric_reset (START
       in the first cycle after release).
   * - R2-2
     - The fabric could miss a short core reset
     - A ``rst_n`` pulse between two ``hclk`` edges could pass unseen, so
       ABORTED was never set.
     - medium
     - ``rst_n`` asynchronously sets a sticky flag that passes through two
       ``hclk`` flops not reset by ``rst_n`` and is cleared after the fabric
       has seen it.
     - Passed in test=core_reset (5 ns pulse between ``hclk`` edges with a
       BLOCKS read in flight).
   * - R2-3
     - An old acknowledge could complete a new read
     - After a fabric reset during a core read, the late acknowledge of that
       read could complete the next read with the wrong data. With
       ``hresetn`` pulsed for 1 ns and released on the ``hclk`` edge just
       before the core raises the acknowledge of a plane read, a read of
       another word in the first address phase after the release sees the
       acknowledge still low, raises its request and is completed by the old
       acknowledge with the old word.
       With ``clk`` slower than ``hclk``, a one-cycle ``hresetn`` can also
       end before the core samples it, and a running integration goes on.
     - high
     - A fabric reset is a handshake that the core acknowledges.
       ``fabric_alive`` falls with ``hresetn`` and rises only once the core's
       copy has come back low through ``u_sync_fabric_echo``, and the fabric
       raises no request until that echo reads high again. While the core
       sees the fabric reset, its side of the handshake returns to idle and
       holds the acknowledge low.
     - Passed in test=reset_handshake, which fails on the RTL without this
       fix. It puts a core read in
       flight, pulses ``hresetn`` for 1 ns up to one ``hclk`` cycle and
       releases it on an edge at every ``hclk`` cycle of the read's
       handshake, then reads another word, and separately issues a START, in
       the first cycle after the release, checked against the model. A
       second part runs ``clk`` at 80 ns against ``hclk`` at 20 ns and ends
       a running integration with a one-cycle ``hresetn``. The simulation
       has no metastability, so it never shows the request and fabric-alive
       synchronizers resolving on different edges. The core holding its
       acknowledge low during the fabric reset, and the echo's share of the
       idle condition, guard that case and are not exercised by any run.
   * - R2-4
     - Plane readout during an integration undefined
     - A plane or profile read while the engine was running had no defined
       outcome and could return a half-updated word.
     - medium
     - ERROR from an accepted START until the engine has drained, decided by
       the core.
     - Passed in test=ahb (PLANE0, PLANE1 and PROFILE reads during an
       integration give ERROR).
   * - B-1
     - The fabric lost the core reset across a fabric reset
     - Both resets were asserted in block 2 of an integration of 4. With
       ``hresetn`` released first, a START in the first address phase was
       answered OKAY while the core was still in reset, and STATUS then
       showed a stale ABORTED. With ``rst_n`` released 30 cycles earlier,
       the core reset was reported two cycles after the ``hresetn`` release
       and aborted the START taken in the first cycle.
     - high
     - The fabric's synchronizers of core signals take no reset, and the
       held request and response data lost theirs, so the fabric keeps
       following the core through a fabric reset.
     - Passed in test=both_resets (both release orders, START in the first
       address phase, results against the model).
