Wire estimates before routing
=============================

Placement, the clock stage and global route time the chip on estimated wires, and the repairs and the downsizing act on what these stages read. On release 1.3 the worst functional setup path at slow read +0.532 ns at placement, +0.224 ns at the clock stage and +0.658 ns at global route, against +1.287 ns at sign-off (run record Release 1.3, section Timing of each stage against sign-off). The downsizing keeps a 0.5 ns floor on that last reading, so it stopped about 0.6 ns short of what sign-off would have allowed. The bahia_roc_deep derivative has longer wires, and its SRAM read path keeps only 0.27 ns before its clock lead, so we traced the three gaps before its layout starts.

All runs were made from the floorplan database of the release 1.3 build with 4 threads. A rerun of the unchanged flow (``/var/cache/bahia-roc/est14/runs/control``) gave the release's stage figures and its final DEF bit for bit (SHA-256 ``71a2f6e7...``), so the differences below come from the wire models alone.

How we compared
---------------

We took the 20 worst functional setup endpoints at slow of sign-off and of each stage (61 endpoints in all) and timed each of them in every stage database and in sign-off's, split into clock credit (capture latency and pessimism removal less launch latency), launch delay, cell delay, pin-to-pin wire delay and setup time. The per-net comparison reads the routed DEF for the length of each net on each layer, sign-off's SPEF for its extracted capacitance and resistance, and the SPEF that each estimate writes for the same netlist. ``scripts/estimate_compare.py`` prints that comparison by routed length. Each estimate was also applied to the routed netlist of release 1.3 itself, so that netlist changes between stages drop out.

Causes
------

Placement, 754 ps short. Clocks are ideal there, so the SRAM read clock pins have no lead on their capture registers. At sign-off the data SRAMs' read paths get 0.63 to 0.92 ns of credit from that lead after OCV and pessimism removal, and the status SRAMs 0.31 to 1.25 ns. Over the 20 worst endpoints of placement, all of them SRAM read data but one, the missing credit is 793 ps on average, while launch delays, cells, wires and setup times together make up 110 ps the other way. The worst endpoint, ``g_column[2]`` read data bit 23, lacks 881 ps of credit and carries 256 ps of a buffer that later stages removed.

Clock stage, 1,062 ps short. The worst paths are the output link's, from the gearbox registers to the link pads. The placement estimate prices every signal net at the mean of the Metal2 and Metal3 values, 2.04 ohm/um and 0.197 fF/um with the slow factor. Routed, the nets of this length run mostly on Metal4 and Metal5 at 0.44 ohm/um. On ``link_data[0]`` the register drove 216 fF in the estimate against 145 fF extracted, and the buffer before the pad 128 fF against 82 fF. A weak register and buffer then lost 530 ps and 933 ps, which the global route stage's repair later mended with larger cells. Over the whole netlist the estimate read 1.10 to 1.29 times the extracted capacitance, and 3 to 4 times the RC delay of nets over 400 um (table below).

Global route, 629 ps short. The layer values differ between corners (1.12 at slow, 0.88 at fast). With such values the router's global-route estimate prices each net from gcell centres (28.8 um gcells) instead of its route, and every short net gets the pins' way to those centres. With the same values at every corner the estimate follows the routes, whose lengths came to 0.95 to 1.04 of the routed ones. The timeout path of supervisor entry 11 crosses 41 nets, all but one under 50 um, which read 249 fF of wire against 125 fF extracted, and its cells took 1.21 ns longer. The same estimate gave +0.658 ns on the routed netlist too, so none of the gap came from the netlist.

.. list-table:: Signal nets of the routed release 1.3 netlist, each estimate against the extraction
   :header-rows: 1

   * - Routed length (um)
     - Nets
     - On Metal4 and Metal5
     - Extracted fF/um at slow
     - Placement, capacitance
     - Placement, RC delay
     - Global route, capacitance
     - Global route, RC delay
   * - under 20
     - 15,056
     - 0%
     - 0.182
     - 1.10
     - 0.41
     - 2.04
     - 3.42
   * - 20 to 50
     - 8,411
     - 4%
     - 0.172
     - 1.12
     - 0.71
     - 1.52
     - 2.69
   * - 100 to 200
     - 3,861
     - 48%
     - 0.165
     - 1.18
     - 1.59
     - 1.09
     - 1.80
   * - 400 to 800
     - 813
     - 76%
     - 0.166
     - 1.17
     - 3.04
     - 0.98
     - 1.93
   * - 800 and over
     - 258
     - 81%
     - 0.153
     - 1.29
     - 3.82
     - 1.02
     - 2.16

The extraction gives Metal2 to Metal5 the same 0.44 ohm/um, with 20 ohm a via, against 2.54, 1.54, 0.63 and 0.68 ohm/um in the layer values, and 0.146 to 0.149 fF per um of route on each layer, before the slow factor, in a fit over all signal nets. The 1.12 slow factor itself is right, as sign-off takes it. The SRAM's read data delay and slew agreed within 41 ps, and the clock latency of the estimate (about 3.4 ns, against 2.8 ns at sign-off) cancels between launch and capture but for the extra OCV.

Fix
---

The setup file of bahia_roc_deep takes these wire models, and the base's flow files stay as they are:

- One set of values for every corner, at the slow factor 1.12. The fast corner then reads its wires 27% heavy, which raises its estimated hold slack a little. The routed repair still works on the extraction with each corner's own factor.
- Layer values from the extraction: 0.44 ohm/um on Metal2 to Metal5, 0.155 fF/um on Metal2 and Metal3, where the short nets run with their vias, and 0.140 fF/um on Metal4 and Metal5, where the long nets run among fewer neighbours.
- Signal wires of the placement estimate at 1.0 ohm/um and 0.155 fF per um of Steiner length. The resistance is that of a long route on Metal4 and Metal5 with its vias.
- Clock wires at the values that built the trees of release 1.3.
- A latency of -0.6 ns on the SRAM read clock pins during placement, the lowest credit of the data SRAMs at sign-off rounded down. It is set only while the cells are unplaced, because a pin latency also overrides the propagated arrival once the tree exists. We saw that in a clock stage session, where it moved a read path from +1.237 to +4.463 ns.

On the routed netlist of release 1.3 the new placement estimate then reads +1.194 ns and the new global-route estimate +1.252 ns, against +0.976 and +0.658 ns with the old models and +1.287 ns at sign-off. Over the 300 worst endpoints the global-route estimate differs from sign-off by -2 ps on average (10% of them beyond -112 ps, 10% beyond +100 ps).

Results
-------

The run with the new models is ``/var/cache/bahia-roc/est14/runs/after``, placement to the final stage. Its last report times the final layout as sign-off does (OpenRCX and the platform's Liberty), which on release 1.3 agreed with sign-off to 0.1 ps. Each cell gives the worst slack in ns and its difference in ps from the last report of the same run.

.. list-table:: Worst functional slack before and after, by stage
   :header-rows: 1

   * - Check
     - Corner
     - Run
     - Placement
     - Clock stage
     - Global route
     - Last report
   * - setup
     - slow
     - release 1.3
     - +0.532 (-754)
     - +0.224 (-1,062)
     - +0.658 (-629)
     - +1.287
   * - setup
     - slow
     - new models
     - +0.953 (+123)
     - +0.893 (+63)
     - +0.651 (-179)
     - +0.830
   * - setup
     - fast
     - release 1.3
     - +3.699 (-277)
     - +3.813 (-163)
     - +3.842 (-134)
     - +3.976
   * - setup
     - fast
     - new models
     - +3.690 (-278)
     - +3.851 (-117)
     - +3.863 (-105)
     - +3.968
   * - hold
     - slow
     - release 1.3
     - -0.676
     - +0.119 (-86)
     - +0.111 (-94)
     - +0.205
   * - hold
     - slow
     - new models
     - -0.683
     - +0.167 (-24)
     - +0.163 (-28)
     - +0.191
   * - hold
     - fast
     - release 1.3
     - -0.277
     - +0.100 (+2)
     - +0.102 (+4)
     - +0.098
   * - hold
     - fast
     - new models
     - -0.277
     - +0.100 (+2)
     - +0.100 (+2)
     - +0.098

The global route now reads the final layout's worst path 179 ps pessimistic, and its 20 worst endpoints 52 to 296 ps pessimistic. Placement and the clock stage read the final worst path better than sign-off because that path did not exist in its final form yet. The downsizing at global route took the timeout flag of supervisor entry 16 (``g_entry[16].u_entry.timed_out``) from +1.749 ns at the clock stage to +0.717 ns, and sign-off reads it at +0.830 ns. On the same endpoints as their own worst 20, placement reads 518 ps pessimistic on average and the clock stage 28 ps. Timed on the new run's routed netlist, the placement and global-route estimates read +0.654 and +0.657 ns, 176 and 173 ps under the last report.

The placement changed. The timing-driven step added 4.9% of cell area instead of 5.3%, and the first repair 418 buffers instead of 491. The sea has 63 modules (1,386 cells) instead of 62 (1,364). The clock stage found 0.87 to 1.05 ns of estimated lead for the twelve SRAM read clock pins, against 0.78 to 1.46 ns before. Since the global route now reads close to sign-off, the downsizing spent what the old estimate hid. It resized 1,200 cells (1,218 before), and sign-off's worst functional setup path fell from +1.287 to +0.830 ns.

.. list-table:: Final layout
   :header-rows: 1

   * - Figure
     - Release 1.3
     - New models
   * - placed cells, spares included
     - 40,146
     - 39,429
   * - buffers, delay cells
     - 7,067, 514
     - 6,377, 416
   * - standard-cell area
     - 874,557 um2
     - 866,663 um2
   * - worst functional setup, slow
     - +1.287 ns
     - +0.830 ns
   * - worst hold, fast
     - +0.098 ns
     - +0.098 ns

Not checked
-----------

The new run was not put through the sign-off command, so its DRC, LVS, IR drop, power and port budgets are unknown, and its slack comes from the flow's last report. The values were fitted on one netlist and checked on a second, both of the base chip. The derivative's longer passages may change the share of Metal4 and Metal5, so its first routed pass should be compared again with ``scripts/estimate_compare.py``. Three earlier trials set every layer at 0.155 fF/um (``runs/fixed``, ``runs/nolead`` without the pre-tree lead, and ``runs/ctlplace`` from release 1.3's placement, in the same work folder). Their clock stages found under 0.8 ns of lead within the 600 um reach for three to six of the data SRAMs, down to 0.56 ns, and in the first of them column 0's read path kept 0.34 ns of credit at sign-off. The lead that the clock stage finds therefore depends on the clock wires that the estimate prices, and the derivative must check it in the clock stage's log. With an accurate global-route estimate the 0.5 ns downsizing floor leaves about 0.8 ns at sign-off, and the comment in the global route script that the stage reads some 0.3 ns worse than sign-off no longer holds. Whether the derivative keeps that floor is left open.
