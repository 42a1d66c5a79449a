Gated branches of the clock trees
=================================

The trigger FIFO's 32 entries (``trig_ctrl``, clk_bunch) and the gearbox's 16 entries (clk_core) each sit behind a clock gate with 29 to 33 registers. ``flow/clock.tcl`` built every tree in one pass over the root nets and the nets behind the gates, so each gate landed on a leaf of its root tree and its own small tree hangs below that. The gate and its tree add 0.6 to 0.9 ns, and the gated registers are clocked that much after the rest of their domain. These are register clock arrivals at the slow corner, with placement wire estimates and no OCV derates, in the clean build of cb3ae8c:

.. list-table::
   :header-rows: 1

   * - Clock
     - Ungated registers (ns)
     - Gated registers (ns)
     - Spread (ns)
   * - clk_core
     - 3.19 to 3.27
     - 3.80 to 3.97
     - 0.780
   * - clk_bunch
     - 2.33 to 2.41
     - 3.13 to 3.28
     - 0.948

We expected the late registers to account for a large part of the 1,879 hold buffers that the clock stage adds. They account for little of it. Here are those buffers sorted by the first pin that each one feeds:

.. list-table::
   :header-rows: 1

   * - Pin fed
     - Hold buffers
   * - register data (D)
     - 551
   * - SRAM write data (A_DIN)
     - 499
   * - scan input (SCD)
     - 353
   * - SRAM addresses (A_ADDR, B_ADDR)
     - 242
   * - logic inputs and output pads
     - 159
   * - others
     - 75

The SRAM pins must meet their own hold tables at both corners. Most scan hops between neighbouring registers come out inside the 0.1 ns hold margin at the fast corner. Neither depends on the gated branches. Among the register data pins, about 160 endpoints are test-mode paths from the bunch tree into the core tree, whose registers are clocked about 0.3 ns later in shift and capture.

Trees with the gates hung early
-------------------------------

We found that the tree builder counts the delay behind a gate if the gate's own tree already exists when the root tree is built. So we built the gated nets in a first ``clock_tree_synthesis -clk_nets`` call and the four root nets in a second, with the same options otherwise. Each gate is then clocked about 0.8 ns before the last register of its domain, and the spread of both clocks falls below 0.1 ns. The endpoints inside the hold margin before repair fell from 1,734 to 1,127, and the register data pins among them at the fast corner in the functional mode fell from 736 to 7. Yet only 78 hold buffers were saved. Those on register data pins fell from 551 to 476, so the endpoints that left the list had cost few buffers, and those on SRAM and scan pins stayed.

The root trees got deeper, 8 to 10 levels for clk_core instead of 7, and 9 to 12 for clk_bunch instead of 8. The trigger FIFO's gates sit within about 100 um of the bunch root mux, and their branch carries 0.8 ns behind the gate. The rest of the bunch tree came out 0.3 ns later than before, which we take to be the tree builder matching that branch, and its wire went from 49 to 101 mm. Two changes to the first call shortened the gated trees: a larger cluster span (``-sink_clustering_max_diameter 120``) and a smaller root buffer (``-root_buf sg13g2_buf_8``). With both, the gated trees take 491 ps on average instead of 623 in the gated-first build, the bunch tree has 8 to 9 levels and 89 mm of wire, and the clock stage needs 1,510 hold buffers. Most of the saving against the present flow is on scan hops (126 buffers instead of 353), for a reason we have not traced.

.. list-table::
   :header-rows: 1

   * - Figure
     - Present flow
     - Gated first
     - and span 120 um
     - and buf_8 root
     - both
   * - spread clk_core, slow (ns)
     - 0.780
     - 0.089
     - 0.082
     - 0.125
     - 0.071
   * - spread clk_bunch, slow (ns)
     - 0.948
     - 0.096
     - 0.072
     - 0.121
     - 0.088
   * - hold buffers, clock stage
     - 1,879
     - 1,801
     - 1,560
     - 1,519
     - 1,510
   * - clk_core WNS, clock stage (ns)
     - +1.036
     - +0.987
     - +0.989
     - +0.958
     - +1.008
   * - utilization, clock stage
     - 55.3%
     - 55.6%
     - 55.2%
     - 55.5%
     - 55.1%
   * - hold buffers, global route
     - 334
     - 343
     - 460
     - 443
     - 260
   * - clk_core WNS, global route (ns)
     - +1.033
     - +1.008
     - +0.996
     - +0.980
     - +1.048
   * - clk_bunch WNS, global route (ns)
     - +7.014
     - +5.938
     - +6.792
     - +6.524
     - +6.813
   * - clk_link WNS, global route (ns)
     - +4.941
     - +4.938
     - +5.225
     - +5.195
     - +4.869
   * - overflow, global route (tracks)
     - 6
     - 4
     - 9
     - 5
     - 13
   * - utilization, global route
     - 55.5%
     - 55.7%
     - 55.3%
     - 55.6%
     - 55.2%

Spread is the range of register clock arrivals. Every other figure is the flow's own (``METRIC`` lines and the repair's counts of hold buffers), from the clock and global-route stages run on the placed database of the clean build. Our rebuild of the present flow's clock and global-route stages gave the same DEFs as the clean build. Hold slack after repair is 0.000 in every column, and no setup slack is negative. The tree builder's own skew check passed on every tree, no register saw a clock slew above 90.5 ps (the tree aims at 92.5 ps), and no clock net drives more than 8 pins (``scripts/check_clocks.py`` on the clock-stage DEF).

These are the global-route lines of the last column::

    METRIC groute clk_core wns 1.048 tns 0.000
    METRIC groute clk_link_fwd wns 1.048 tns 0.000
    METRIC groute hold_wns 0.000 utilization 55.2
    METRIC groute overflow 13

Slack and overflow at global route
----------------------------------

At global route, the last column loses on some figures. The last column loses on clk_core slack at the clock stage, on clk_bunch and clk_link slack at global route, and on overflow (13 tracks against 6). These figures move by as much when nothing but the span of the root clusters changes by 1 um, in either flow:

.. list-table::
   :header-rows: 1

   * - Figure
     - Present, 59 um
     - Present, 60 um
     - Present, 61 um
     - Both, 59 um
     - Both, 60 um
     - Both, 61 um
   * - spread clk_core / clk_bunch (ns)
     - 0.792 / 0.897
     - 0.780 / 0.948
     - 0.782 / 0.900
     - 0.103 / 0.125
     - 0.071 / 0.088
     - 0.137 / 0.089
   * - hold buffers, clock stage
     - 1,764
     - 1,879
     - 1,818
     - 1,448
     - 1,510
     - 1,520
   * - clk_core WNS, clock stage (ns)
     - +1.042
     - +1.036
     - +1.021
     - +0.956
     - +1.008
     - +1.013
   * - hold buffers, global route
     - 504
     - 334
     - 350
     - 524
     - 260
     - 269
   * - clk_core WNS, global route (ns)
     - +0.917
     - +1.033
     - +0.973
     - +0.855
     - +1.048
     - +1.070
   * - overflow, global route (tracks)
     - 3
     - 6
     - 7
     - 5
     - 13
     - 9

The gains in spread and in hold buffers at the clock stage stand well clear of this scatter. The slack and overflow figures do not. The clk_core slack is set by the data SRAM reads, where B_DOUT goes straight to a capture register 6.95 ns after B_CLK, so it follows whichever leaves the SRAM clock pins and their capture registers land on. The worst overflow sits in the same hot spot of the supervisor near (1030, 1245) um in every run, and the routed demand of the last column is lower than in the present flow (415,331 against 420,571).

Other attempts
--------------

We also hung the gates of each leaf on a buffer of their own, fed from the ancestor net whose arrival left time for the gate and its tree. That was worse. The second choice moved most of the trigger FIFO's buffers onto nets next to the bunch root, which clocked those registers early, so the bunch tree spread over 0.504 ns and the clock stage needed 1,954 hold buffers. Retuning the built trees changed no cell. A test-clock delay of four or six buffers on the bunch root mux's test input, on top of the gated-first trees, saved 50 hold buffers.

Routed and signed off
---------------------

Since the slack and overflow losses stay inside the scatter and the skew gain is far outside it, we took the last column into ``flow/clock.tcl`` and judged it on the routed layout. The build (``s3a``) also carries the scan stitching fix of the same day (no run of one clock domain in a chain ends on a synchronizer's first stage), which changed the chain order and so the placement. The present flow's figures come from the clean build of commit cb3ae8c and its whole sign-off run, the new ones from ``signoff run --only`` with the timing, clock, crossing and electrical checks on the routed ``s3a`` layout, and from ``make check-clocks`` on that run's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure (routed, extracted)
     - Present flow
     - Gated trees first
   * - clk_core skew, slow / typ / fast (ns)
     - 0.987 / 0.641 / 0.443 (layout of commit 4cc7af4)
     - 0.270 / 0.187 / 0.139
   * - clk_core insertion, slow (ns)
     - 3.269
     - 2.785
   * - clk_bunch skew, slow (ns)
     - 0.946
     - 0.234
   * - hold buffers, clock stage
     - 1,879
     - 1,457
   * - global-route overflow (tracks)
     - 6
     - 8
   * - setup slack, worst mode and corner, sign-off (ns)
     - +0.820 (commit 4cc7af4)
     - +0.783
   * - hold slack, worst mode and corner, sign-off (ns)
     - +0.095
     - +0.093
   * - router violations, antenna
     - 0, 0
     - 0, 0

Every timing, clock, crossing and electrical item of sign-off passed on the ``s3a`` layout (slack 63 of 63, clocks 21 of 21, crossings 11 of 11, electrical 28 of 28). The 37 ps of setup slack lost are in the data SRAM read path, as above. DRC, LVS and IR drop of this layout come from the whole run that follows in the table.
