==========================
Zabrze-SCD design review
==========================

The plan was reviewed before any design work by reading it against the
requirements and working concrete cases through it: ordinary operation,
limits and errors, mode changes, and the area, timing and routing budgets.
Rows DR-1 to DR-14 are the findings of that review of the plan. Rows R2-1 to
R2-4 were found later by the same kind of reading, in the reset and restart
cases. Every fix is part of the Zabrze-SCD specification.

The last column names the bench run, RTL assertion or flow run that covers
the row. A row marked "planned" is not yet covered by a run that has passed.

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
     - Planned: test=tones (single-bin tone), assertion "507 pairs per
       block"
   * - DR-2
     - Bank conflict at the start of even offsets
     - With odd offsets walked upward, pair (31 - d, 31) read all four banks
       and the next pair (0, d + 1) needed two columns from the even banks in
       one cycle. This happened 12 times a block (plane words 63, 122, 177
       and on).
     - medium
     - Odd offsets walk k downward and end on (0, d). Column 0 stays in the
       hold register as the start of chain 0.
     - Planned: assertion "one access per macro port per cycle", test=tones
       (bins 0 and 2 at word 63), test=workload (block_cycles)
   * - DR-3
     - Profile never cleared
     - Block 0 loaded its starting sums from ``u_prof``, which holds unknown
       values after power-up and the last totals later. A second
       integration with a zero stream read back the first one's profile.
     - high
     - The first block of every integration writes plane and profile without
       reading the stored values.
     - Planned: test=restart (second integration with a zero stream)
   * - DR-4
     - Slot ownership and idle behaviour undefined
     - With length 4 and the stream running, ingest filled both slots after
       the engine stopped and held ``s_axis_tready`` low through the readout.
       The next start processed two stale blocks and one mixed block.
     - high
     - A full flag per slot. Idle ingest keeps ``s_axis_tready`` high and
       discards. START clears slots and staging and begins with the next
       complete frame.
     - Planned: test=restart (pattern change, idle with the stream offered)
   * - DR-5
     - DONE could precede the last writes
     - DONE at the last pair's issue let a polling read reach plane word 506
       about 10 cycles later, before its write-back through a pipeline of
       about 12 cycles. The offset-25 profile write-back had no later offset
       to carry it.
     - medium
     - The engine stops after the last block and sets DONE after its last
       plane write and profile write-back.
     - Planned: test=ahb (reads in the first cycle after DONE)
   * - DR-6
     - Bin order of the stream not stated
     - A signal at 8 samples per symbol shows its feature at offset 4 in
       ascending frequency order but at offset 24 in natural FFT order.
     - medium
     - Beats arrive in ascending frequency, beat b at (b - 16)/32 of the
       sample rate.
     - Planned: test=tones (offset order)
   * - DR-7
     - Long integrations stall the plane sums
     - With a 10-bit fraction a cell of constant power stops growing at 2,048
       blocks and reads 51% of its true sum at 4,096.
     - medium
     - Length is limited to 1 to 1,024 blocks and the rounding error there is
       stated.
     - Planned: test=long (length 1,024, rounding bound), test=ahb (LENGTH
       out of range)
   * - DR-8
     - Orders that the bit-exact model depends on
     - Profile sums in chain order differ in the last bits from sums in k
       order (873 of 2,600 trials). Reversing the frame order in a
       half-column turns q into -q.
     - low
     - The issue order and the frame order in a half-column are fixed.
     - Planned: model comparison in every bench run, test=tones (offset
       order)
   * - DR-9
     - A synchronized ``hresetn`` lost transfers
     - With a two-flop release, the transfers of the first two ``hclk``
       cycles met registers still in reset and were answered OKAY, so a
       LENGTH or START write was lost.
     - high
     - ``hresetn`` is used as AMBA delivers it, released on an ``hclk``
       edge, with recovery and removal timed.
     - Planned: test=fabric_reset
   * - DR-10
     - A malformed frame corrupted the staged frames
     - A frame ending at beat 19 left 20 words in the staging register. Every
       frame-0 word of the next half-column came from the wrong frame or bin,
       and the block had a 16-sample gap.
     - high
     - A malformed frame drops the whole block, staging refills from the
       next frame and DROPPED counts it. The model does the same.
     - Planned: test=framing
   * - DR-11
     - A core reset left software waiting
     - A core reset in block 5 of an integration of 16 stopped the engine
       without DONE, so ``irq`` never rose. The plane mixed five and six
       blocks, and a START during the reset was answered OKAY.
     - medium
     - ABORTED and ``irq`` on a core reset during an integration. ERROR for
       START and for plane and profile accesses while the core is in reset.
     - Planned: test=core_reset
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
     - Planned: global route of the placed design, CI floorplan check
   * - DR-13
     - The profile loop had about 1 ns less than planned
     - Clock to Q of 0.40 ns, setup of 0.38 ns, 260 ps of uncertainty and 5%
       derate leave about 7.3 ns of logic, 6.9 ns after the reload mux. A
       textbook float adder needs about 8 ns.
     - high
     - The exponent difference is computed a cycle early against both
       possible next exponents, and add and round are merged in a compound
       adder.
     - Planned: profile alone at placement (runs record profile_alone)
   * - DR-14
     - The example outline missed 52%, and the cell estimate may be low
     - The example L of 2.079 mm² gave 53.6%. Counting the registers of the
       plan gives at least 4,100 flops and about 41,000 cells with textbook
       arithmetic.
     - low
     - The outline is set from the measured synthesis area. The datapath uses
       three-multiplier complex products, squarers and a pruned transform.
     - Planned: CI floorplan check (utilization over the L)
   * - R2-1
     - START while the engine is still finishing a block
     - A START that arrived while a block was still in the engine, after a
       fabric reset or during normal running, had no defined result.
     - high
     - The start stays pending in the core until the block and its
       write-backs have drained. The old integration's DONE is suppressed.
     - Planned: test=restart (start while busy), test=fabric_reset
   * - R2-2
     - The fabric could miss a short core reset
     - A ``rst_n`` pulse between two ``hclk`` edges could pass unseen, so
       ABORTED was never set.
     - medium
     - ``rst_n`` asynchronously sets a sticky flag that passes through two
       ``hclk`` flops not reset by ``rst_n`` and is cleared after the fabric
       has seen it.
     - Planned: test=core_reset (short pulse)
   * - R2-3
     - An old acknowledge could complete a new read
     - After a fabric reset during a core read, the late acknowledge of that
       read could complete the next read with the wrong data.
     - high
     - The handshake is realigned before the first core access. The core
       drops the old request and the fabric waits until it sees the
       acknowledge low.
     - Planned: test=fabric_reset (plane read in flight at the reset)
   * - R2-4
     - Plane readout during an integration undefined
     - A plane or profile read while the engine was running had no defined
       outcome and could return a half-updated word.
     - medium
     - ERROR from an accepted START until the engine has drained, decided by
       the core.
     - Planned: test=ahb (accesses against the running engine)
