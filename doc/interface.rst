======================
Zabrze-SCD interface
======================

Zabrze-SCD takes a stream of 32-bin frames from the channelizer on ``clk``
and is controlled and read through an AHB-Lite slave on ``hclk``. Software
writes an integration length, starts the integration, waits for the
interrupt and then reads the correlation plane and the cycle-frequency
profile. The arithmetic behind the values you read is defined in the section
Arithmetic of the Zabrze-SCD specification.

Ports
=====

=================  ====  =====  ==============================  ======  ==========================================
Port               Dir   Width  Clock                           Edge    Function
=================  ====  =====  ==============================  ======  ==========================================
``clk``            in    1                                      south   Core clock
``rst_n``          in    1      asynchronous assertion          south   Core reset, active low
``s_axis_tdata``   in    16     ``clk``                         west    Bin, I in 7:0, Q in 15:8
``s_axis_tvalid``  in    1      ``clk``                         west    Beat valid
``s_axis_tlast``   in    1      ``clk``                         west    Last beat of a frame
``s_axis_tready``  out   1      ``clk``                         west    Beat accepted when high with tvalid
``hclk``           in    1                                      south   AHB fabric clock
``hresetn``        in    1      ``hclk`` (released on an edge)  south   Fabric reset, active low
``hsel``           in    1      ``hclk``                        south   Slave select
``hwrite``         in    1      ``hclk``                        south   Write transfer
``hready``         in    1      ``hclk``                        south   Previous transfer complete
``haddr``          in    13     ``hclk``                        south   Byte address
``htrans``         in    2      ``hclk``                        south   Transfer type
``hsize``          in    3      ``hclk``                        south   Transfer size, word (2) only
``hwdata``         in    32     ``hclk``                        south   Write data
``hreadyout``      out   1      ``hclk``                        south   Transfer complete
``hresp``          out   1      ``hclk``                        south   ERROR when high
``hrdata``         out   32     ``hclk``                        south   Read data
``irq``            out   1      ``hclk``                        south   Interrupt, level, active high
``scan_en``        in    1                                      south   Scan shift enable
``test_mode``      in    1                                      south   Test mode, 0 in functional use
``scan_in``        in    8      ``clk`` or ``hclk`` (shift)     south   Scan chain inputs
``scan_out``       out   8      ``clk`` or ``hclk`` (shift)     south   Scan chain outputs, 0 in the RTL
=================  ====  =====  ==============================  ======  ==========================================

The parameter ``LANES`` changes no port. There is no ``hburst`` or
``hprot``, because every AHB-Lite beat carries its own
address and the slave treats all transfers alike.

Bin stream
==========

A beat is accepted on a rising edge of ``clk`` when ``s_axis_tvalid`` and
``s_axis_tready`` are both high. I and Q are two's complement. Beats arrive
in ascending frequency, so beat b of a frame is the bin at (b - 16)/32 of
the sample rate, and frames arrive oldest first. A good frame has 32 beats
with ``s_axis_tlast`` high on beat 31 only.

==========================================  ===================================================
State of the block                          ``s_axis_tready``
==========================================  ===================================================
No integration running                      high, every beat is discarded
Integration running, a slot free            high
Integration running, both slots full        low from the first beat of frame 3 of the next
                                            block until a slot is free
Integration running, all blocks captured    high, every beat is discarded
Integration ending, engine draining         high, every beat is discarded. This follows STOP,
                                            a START or a fabric reset.
Core in reset                               low until the third or fourth ``clk`` edge after
                                            ``rst_n`` rises
==========================================  ===================================================

Framing
-------

Blocks are consecutive groups of eight good frames. The first block of an
integration begins with the next frame whose first beat is accepted after
the start takes effect in the core, and the specification gives that edge in
the section Pipeline. A frame begins after a TLAST, and after a core reset
the first accepted beat begins a frame.

==========================================  ===================================================
Frame                                       Outcome
==========================================  ===================================================
32 beats, TLAST on beat 31                  Good, part of the current block
TLAST before beat 31 (early)                The block in progress, or the block that this
                                            frame would begin, is dropped. The next block
                                            starts with the frame after this TLAST.
No TLAST on beat 31 (long)                  The frame runs on until its TLAST. The block in
                                            progress, or the block that this frame would
                                            begin, is dropped. The next block starts after
                                            that TLAST.
Any frame while no integration runs         Discarded, nothing counted
Frame after the integration has its blocks  Discarded, nothing counted
Rest of a frame cut by a core reset         Early, and the first block is dropped, if a START
                                            takes effect before its first beat is accepted
==========================================  ===================================================

Every dropped block increments DROPPED, which has 16 bits. A malformed frame
that begins and ends while ingest is capturing blocks for the integration
therefore counts exactly once. A block that ingest is still assembling when
STOP, a pending START or a fabric reset arrives is abandoned without being
counted.

From release 1.2, DROPPED saturates. Once it reads 0xFFFF it holds there
while more blocks are dropped, until a START takes effect in the core or a
core reset clears it. In releases 1.0 and 1.1 it wraps to zero instead, and
the two differ from the 65,536th drop of an integration on.

AHB-Lite slave
==============

The slave takes a transfer when ``hsel`` and ``hready`` are high and
``htrans`` is NONSEQ or SEQ. IDLE and BUSY transfers get a zero-wait OKAY,
and a transfer with ``hsel`` low is ignored. Only word transfers (``hsize`` =
2) at word-aligned addresses are accepted.

``hreadyout``, ``hresp``, ``hrdata`` and ``irq`` come straight from
registers. A path from an input port to an output port could not meet the
two 10 ns port budgets in one 20 ns cycle, so any response that depends on
``hwdata`` costs one wait state.

==================================================  ==================================================
Access                                              Wait states, then response
==================================================  ==================================================
Read of CTRL, LENGTH or STATUS                      none, OKAY
Write of STATUS                                     none, OKAY
Write of LENGTH                                     one, then OKAY or ERROR
Write of CTRL                                       one, then OKAY or ERROR, and more while an earlier
                                                    command or core read holds the handshake, or
                                                    until the handshake is realigned after a reset
Read of BLOCKS, DROPPED, PLANE0, PLANE1, PROFILE    several, then OKAY or ERROR
IDLE or BUSY transfer                               none, OKAY
==================================================  ==================================================

Commands and core reads share one four-phase request and acknowledge into
the core domain, so they reach the core in the order you issue them. A CTRL
write with START or STOP set completes once its command is posted, and the
command then crosses to the core in the background.

The number of wait states of a core read depends on the phase of the two
clocks, so a testbench must not expect a fixed count. It can rely on the
bounds below, which hold at any frequencies of the two clocks while neither
domain is in reset. A wait is counted from the ``hclk`` edge that ends the
address phase, and a delay from the edge on which the write completes.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Case
     - Bound
   * - ``hreadyout`` low for a PLANE0, PLANE1 or PROFILE read, handshake
       free
     - at most 12 ``clk`` cycles plus 5 ``hclk`` cycles
   * - ``hreadyout`` low for a BLOCKS or DROPPED read, or before an ERROR
       that the core decides, handshake free
     - at most 8 ``clk`` cycles plus 5 ``hclk`` cycles
   * - Further wait while an earlier command or core read holds the
       handshake
     - at most 16 ``clk`` cycles plus 8 ``hclk`` cycles
   * - START or STOP from its write to the sequencer
     - at most 9 ``clk`` cycles

After a reset the handshake must also be realigned, and the section Resets
gives how long that takes. ``hrdata`` is defined only in the last cycle of an
OKAY read, and unused bits read as zero.

While ``hresetn`` is low, ``hreadyout`` is high and ``hresp`` is low.

Register map
============

.. list-table::
   :header-rows: 1
   :widths: 14 10 8 12 56

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - CTRL
     - W
     - 0
     - Bit 0 START, bit 1 STOP. Writing 1 acts, reads return 0. Bits 31:2
       are ignored.
   * - 0x004
     - LENGTH
     - R/W
     - 1
     - Bits 10:0, integration length in blocks (1 to 1,024).
   * - 0x008
     - STATUS
     - R, W1C
     - see below
     - Bit 0 BUSY, bit 1 DONE, bit 2 ABORTED, bit 3 CORE_RESET.
   * - 0x00C
     - BLOCKS
     - R
     - 0
     - Bits 10:0, blocks completed in the current or last integration.
   * - 0x010
     - DROPPED
     - R
     - 0
     - Bits 15:0, dropped-block count, held at 0xFFFF from release 1.2.
   * - 0x800 + 4w
     - PROFILE
     - R
     - none
     - Profile word w (0 to 103), P24 in bits 23:0, bits 31:24 zero.
   * - 0x1000 + 4a
     - PLANE0
     - R
     - none
     - Word a (0 to 506) of ``u_plane0``.
   * - 0x1800 + 4a
     - PLANE1
     - R
     - none
     - Word a (0 to 506) of ``u_plane1``.

CTRL, LENGTH and STATUS are fabric registers, reset by ``hresetn``. BLOCKS
and DROPPED live in the core, are reset by ``rst_n`` and are cleared when a
start takes effect in the core.

=====  ==========  ======  =====  ============================================================
Bit    Name        Access  Reset  Meaning
=====  ==========  ======  =====  ============================================================
0      BUSY        R       0      Set by an accepted START by the time its write completes,
                                  cleared when the integration ends with DONE, or by a core
                                  reset
1      DONE        R/W1C   0      Integration ended after its last write-back. Set at most one
                                  ``clk`` cycle plus five ``hclk`` cycles after the sequencer
                                  raises done, which the specification gives in the section
                                  Pipeline
2      ABORTED     R/W1C   0      Core reset while BUSY was set
3      CORE_RESET  R       live   Core in reset, as seen by the fabric
=====  ==========  ======  =====  ============================================================

Writing 1 to DONE or ABORTED clears it. Writes to BUSY, CORE_RESET and bits
31:4 are ignored. START leaves DONE and ABORTED as they are, so you clear
them yourself.

A STATUS read returns the value that the register takes at the end of its
address phase. A read whose address phase follows a W1C write therefore
returns the cleared value.

CORE_RESET is live, and a STATUS read returns it as it stands during the
read's address phase. It becomes 1 on the second or third ``hclk`` edge after
``rst_n`` falls. It becomes 0 no earlier than the third ``hclk`` edge after
``rst_n`` rises, and no later than five ``hclk`` cycles after the rise, six
``clk`` cycles plus three ``hclk`` cycles after the rise, or four ``clk``
cycles plus seven ``hclk`` cycles after the fall, whichever of the three is
latest. At the rated clocks and for a reset longer than four ``hclk`` cycles,
that is 112 ns (5.6 ``hclk`` cycles) after the rise.

ERROR responses
---------------

An ERROR response holds ``hresp`` high for two cycles, with ``hreadyout``
low in the first and high in the second, and leaves every register
unchanged. When the error is decided sets how many wait states come before
it. An access meets CORE_RESET as a STATUS read in the same cycle would
return it. A core access meets it in its address phase, and a START or STOP
in the first cycle of its data phase.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - Decided
     - Case
     - Wait states
   * - In the address phase
     - An address that is not in the map, including plane words 507 to 511,
       profile words 104 and above and unaligned addresses.
     - none
   * - In the address phase
     - ``hsize`` other than word.
     - none
   * - In the address phase
     - A write to BLOCKS, DROPPED, PROFILE, PLANE0 or PLANE1.
     - none
   * - In the address phase
     - Any access to BLOCKS, DROPPED, PROFILE, PLANE0 or PLANE1 while
       CORE_RESET reads 1.
     - none
   * - With ``hwdata``
     - A LENGTH write of 0 or of a value above 1,024. All 32 bits of
       ``hwdata`` are compared.
     - one
   * - With ``hwdata``
     - A CTRL write with START or STOP set while CORE_RESET reads 1.
     - one
   * - While waiting for the handshake
     - A CTRL write with START or STOP set that is still waiting when the core
       enters reset.
     - several
   * - In the handshake
     - A PROFILE, PLANE0 or PLANE1 read while the engine is busy. Busy runs
       from an accepted START until the engine has drained, and includes a
       pending start and the drain after a fabric reset. The core makes this
       decision.
     - several
   * - In the handshake
     - Any core read in flight when the core enters reset.
     - several

A CTRL write with neither START nor STOP set is answered OKAY after one
wait state and does nothing.

Readout
=======

Plane
-----

Pair (k, d) has the plane word a that the specification gives as A in the
section Pair schedule and bank access. Each word holds two P16 values.

==========  ==============  ==============
Register    Bits 31:16      Bits 15:0
==========  ==============  ==============
PLANE0      q = -1          q = -2
PLANE1      q = +1          q = 0
==========  ==============  ==============

Profile
-------

Offset d and output q give profile word ``w = 4d + i``, with i = 0, 1, 2, 3
for q = -2, -1, 0, +1. Each word holds one P24 sum over every pair of the
offset and every block of the integration.

The P16 and P24 formats, the rounding and the order of summation are given
in the sections Arithmetic and Pair schedule and bank access of the
Zabrze-SCD specification. Plane and profile hold valid results only after an
integration has ended with DONE and BLOCKS reads at least 1. Before the
first integration and after an abort their contents are undefined. An
integration stopped before its first block started leaves the previous
contents in place.

Interrupt
=========

``irq`` is DONE or ABORTED, as a level on ``hclk``. It is a register that
changes on the same ``hclk`` edge as those two bits, so it falls when you
clear both. It is low while ``hresetn`` is asserted.

Requests that meet
==================

Where two requests meet on one register, memory or reset, the outcome is
the one given here. Where it depends on the order in which the two clock
domains see events, the order is free and both outcomes are allowed.

Engine and readout
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - PLANE0, PLANE1 or PROFILE read while the engine is busy
     - ERROR, as listed under ERROR responses. A read issued right after an
       accepted START already meets a busy engine, because both reach the
       core in the order you issue them.
   * - CTRL, LENGTH or STATUS access while the engine is busy
     - Normal response, with the wait states of the section AHB-Lite slave.
   * - BLOCKS or DROPPED read while the engine is busy
     - OKAY with the count at the moment the core answers.
   * - BLOCKS or DROPPED read while a start is pending
     - OKAY with the old integration's count until the start takes effect.
   * - Read of plane or profile in the first cycle after DONE is set
     - OKAY with the final values, including plane word 506 and profile words
       100 to 103.
   * - DONE or ABORTED set by the fabric and cleared by a W1C in the same
       cycle
     - The bit stays set.
   * - Command or core read while an earlier command or core read still holds
       the handshake
     - Waits with ``hreadyout`` low until that handshake has completed, then
       answers normally.

Start and stop
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - START during an integration
     - BUSY stays set. The old integration ends without DONE, and the new one
       runs intact and sets its own DONE. The specification gives the drain
       in the section Stop and restart and the edge on which the start takes
       effect in the section Pipeline.
   * - START or STOP while CORE_RESET reads 1
     - ERROR, as listed under ERROR responses. Nothing changes.
   * - STOP during an integration
     - DONE is set once the block in flight has been written back, and BLOCKS
       holds the blocks completed.
   * - STOP with no integration running
     - Ignored, OKAY.
   * - START while a start is pending
     - It replaces the pending start. One integration runs, with the LENGTH
       of the last START, and sets one DONE.
   * - START while an integration ended by STOP drains
     - As START during an integration, unless the stopped integration's done
       reached STATUS before the START was accepted. Only then is its DONE
       set and BUSY cleared, and the START acts as on an idle engine.
   * - STOP while a start is pending
     - Ignored, because the pending start already ends the old integration.
       A STOP that arrives after the new integration has begun stops the new
       one. Which of the two happens depends on the clock phases.
   * - START and STOP in one write
     - Acts as START alone.
   * - LENGTH write during an integration
     - OKAY. The core takes LENGTH with each START, so the running integration
       keeps its length.
   * - START while a malformed frame is on the stream
     - The frame in progress is discarded. The first block begins with the
       frame after its TLAST, and DROPPED starts from zero.

Resets
------

After a core reset, the first access that reaches the core is the first one
whose address phase comes after STATUS.CORE_RESET reads 0. The ERROR
responses that a reset causes are listed under ERROR responses.

Each reset also realigns the handshake. Until it is realigned, a START, a
STOP or a core read waits with ``hreadyout`` low, and it then proceeds with
the bounds of the section AHB-Lite slave. After ``hresetn`` the core must
first acknowledge the fabric reset, and the handshake is realigned no later
than six ``clk`` cycles plus seven ``hclk`` cycles after ``hresetn`` falls,
or three ``clk`` cycles plus four ``hclk`` cycles after it rises, whichever
is later. After a core reset it is realigned no later than five ``clk``
cycles plus three ``hclk`` cycles after ``rst_n`` rises.

From release 1.3 the fabric waits for the core to acknowledge every fabric
reset. Releases 1.0 to 1.2 do not wait for it. In them, a core read or command in
the first cycles after a short ``hresetn`` can be completed by the
acknowledge of a core read that was in flight at the reset, and with ``clk``
slower than ``hclk`` a short ``hresetn`` can pass the core unseen.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - ``rst_n`` alone during an integration
     - The fabric sets ABORTED, clears BUSY and raises ``irq``. The
       integration and any pending or accepted start are lost, as the
       specification gives in the section Core reset alone.
   * - ``rst_n`` alone with no integration running
     - ABORTED is not set and ``irq`` does not change.
   * - ``rst_n`` pulse shorter than an ``hclk`` period
     - Same as a long one. The sticky flag is never missed.
   * - Access in the first ``hclk`` cycle after ``rst_n`` rises
     - CORE_RESET still reads 1. A START, a STOP or a core access ends with
       ERROR, and LENGTH and STATUS answer normally.
   * - First access after CORE_RESET reads 0
     - A START is accepted, and a core read answers normally. Either may
       first wait with ``hreadyout`` low until the handshake is realigned.
   * - ``hresetn`` alone during an integration
     - Fabric registers and ``irq`` are cleared. However short the reset, the
       core ends the integration without DONE and cancels a start pending
       there, as the specification gives in the section Stop and restart.
   * - Core access in flight when ``hresetn`` falls
     - Abandoned. Its acknowledge never completes a later read.
   * - Access in the first ``hclk`` cycle after ``hresetn`` rises
     - Fabric registers answer at once, so a LENGTH write takes effect and
       reads back. A START, a STOP or a core read waits with ``hreadyout``
       low until the core has acknowledged the reset and the handshake is
       realigned. A START is then accepted, and if the core is still
       draining the old integration, it stays pending there until the drain
       is over.
   * - ``rst_n`` and ``hresetn`` together
     - Both domains reset. ABORTED is not set, because ``hresetn`` clears
       BUSY. The two releases may come in either order.
   * - ``hresetn`` released while ``rst_n`` is still low
     - CORE_RESET reads 1 from the first cycle after the release, and every
       other STATUS bit reads 0.
   * - ``rst_n`` released before ``hresetn``
     - CORE_RESET is valid from the first cycle after the ``hresetn``
       release. Once it reads 0, a START in the first address phase is
       accepted and runs with its own DONE.
