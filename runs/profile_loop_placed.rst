Profile loop in the placed design
=================================

``make profile-loop DB=build/flow/place/zabrze_scd.odb`` was run on the placed database of the
run in the global-route record "Global route without overflow" (steering in the strip, 120 um
channels), at commit 46078f0. Parasitics are estimated from the placement and clocks are ideal. The
script finds the registers of u_profile's running sums that feed themselves and times every path
between them, at the slow corner for setup and at the fast corner for hold.

The tool's own lines::

    profile_loop: 200 of 420 running-sum registers lie on the loop
    profile_loop setup_slow_ns 0.772
    profile_loop hold_fast_ns 0.389

The worst setup path starts at a copy of the select register
(``u_profile/g_sum[2].select_high_q[5]``), passes the merged add and round, and ends at another
select copy (``select_low_q[3]``). The flow's own report in the same run times only paths ending at
the sum registers and reads 0.809 ns there.

.. list-table::
   :header-rows: 1

   * - database
     - loop setup, slow (ns)
     - loop hold, fast (ns)
   * - placed, profile alone (record "Profile unit placed alone")
     - +0.694
     - +0.169
   * - placed, whole design
     - +0.772
     - +0.389

Not checked: the loop after the clock tree and after extraction, which the route stage reports.
