Flow timing against sign-off
============================

The final stage reported the chip's timing from the router's own session, in which the repairs had run: both corners and all three modes loaded together, the kit's standard-cell Liberty, and the router's extraction of the routed wires. On the first clock-gated layout that report put the control gate enable of entry 23 at +0.678 ns, and sign-off (``signoff run --only slack`` of the same layout) at +0.368 ns. A metal-only change is to be judged by the flow's timing, so the flow's last report must agree with sign-off within 50 ps on the worst path of each check in each mode at both corners.

Cause
-----

We read the same endpoint in both, ``u_supervisor.g_entry[23].u_entry.u_control_gate/u_gate/GATE`` from ``lookup_index[2][3]`` at the slow corner::

    flow                                             sign-off
    0.5868   3.4962 ^ lookup_index[2][3]/Q           0.5996   3.5399
    1.1309   8.6349 ^ _28425_/Y (sg13g2_nor3_1)      1.2288   8.9103
             9.8722   data arrival time                      10.2187
    0.2586  10.6821   clock reconvergence pessimism  0.2109  10.7179
             0.6781   slack                                   0.3678

Every stage was faster in the flow, by more where the wire was longer. We then timed the same endpoint in one-corner router sessions, changing one input at a time from the flow's towards sign-off's, on this path and on the worst clock gate enable of release 1.1 (entry 17, from ``cycle[2]``, 32 stages):

.. list-table:: Clock gate enable slack at the slow corner, functional mode (ns)
   :header-rows: 1

   * - Timing set-up
     - First gated layout, entry 23
     - Release 1.1, entry 17
   * - flow's last report as it was
     - +0.678
     - +1.217
   * - one corner a session
     - +0.678
     - +1.217
   * - OpenROAD's extraction (OpenRCX) in place of the router's, nominal RC
     - +0.679
     - +1.305
   * - capacitance times 1.12 (maximum RC)
     - +0.224
     - +1.120
   * - the flow platform's standard-cell Liberty
     - +0.367
     - +1.415
   * - the kit's I/O Liberty in place of the run-time copy
     - +0.367
     - +1.415
   * - sign-off
     - +0.368
     - +1.416

Three differences in the inputs explain it, and they push in opposite directions, so the error of the old report changed sign from one layout to the next:

- Corner RC. The flow extracts once, at the rules' nominal capacitance, and times both corners on it. Sign-off extracts with the same rules file and scales the capacitance by 1.12 at the slow corner and 0.88 at the fast one (the ``*C_UNIT`` line of its SPEF files), with the resistance unchanged. This made the flow optimistic by 185 ps on the release 1.1 path and 455 ps on the other.
- Liberty. The flow reads the kit's standard-cell Liberty (revision 0.1.4), which gives input pins a capacitance range, for example 4.63 to 6.33 fF around 5.25 fF on pin A of ``sg13g2_xnor2_1``, and the timer takes the upper end on late paths. Sign-off reads the flow platform's copy (revision 0.1.3), whose ranges are single values. On the entry 17 path the ``sg13g2_xnor2_1`` stage drove 11.2 fF with the kit's Liberty and 9.8 fF with the platform's, and took 239 ps against 221 ps. This made the flow pessimistic by 295 ps and 143 ps.
- Extractor. The router's extraction reads about 0.07 fF more per pin than OpenRCX (median +6% per net, 0.13 fF on two-pin nets and 0.69 fF on nine-pin ones), with the same resistance. This made the flow pessimistic by 89 ps on the 32-stage path and moved the other by under 1 ps.

Two faults of the report itself came to light on the way. A router extraction reaches the timer only with ``-for_timing`` or through a SPEF file, so the last ``extract_routed_parasitics`` of a stage changes nothing. The final stage reported on the routed repair's own extraction, which holds the same wires, but the late change reported on placement estimates (its log says so), at +0.920 ns against sign-off's +0.858 ns. The stage figures also printed hold slack in seconds, so the stages showed ``hold_wns 0.000``.

Constraints, derates, uncertainty, CRPR and the clock gating checks were the same in both. Both read the three mode SDC files as committed, with the 5% early and late derates on cells and nets, and both time a clock gate's enable with the setup and hold arcs of the gate's Liberty. Sign-off also infers gating checks on plain gates, which finds none here. Loading both corners into one session changed none of the 24 figures of release 1.1.

Fix
---

``flow/timing.tcl`` times a saved stage at one corner. It reads the stage's DEF, extracts it with OpenRCX and the flow platform's rules, writes a copy of the SPEF with the corner's capacitance factor, reads the flow platform's standard-cell Liberty with the kit's I/O and SRAM views, and times the three modes as scenes. For each mode it writes the worst setup, hold, clock gating setup and clock gating hold slack, and the full path of each into ``timing_CORNER.rpt`` beside the database. The sessions run in OpenROAD's own ``openroad``, since the router's extraction was seen to differ. The router's timer, given OpenRCX's wires and the same Liberty, agreed with sign-off within 15 ps at the slow corner.

``report_corner_timing STAGE`` in ``flow/report.tcl`` runs one session per corner after the stage has saved its DEF, prints the figures as ``METRIC`` lines, adds them to the stage's metrics file, and stops the flow when a session fails or a figure is missing or unreadable. It was seen to stop on a missing DEF, on a DEF cut short, and on a figures file with one garbled value. Each corner takes about 40 s on 4 threads and 0.8 GB. The stage figures now print hold in ns. The repairs, their Liberty and their extraction are unchanged, so the per-clock stage figures remain the router's view and still differ from sign-off, as the "Flow before" column below shows.

Results
-------

The report was run by ``report_corner_timing final`` and ``report_corner_timing late/final`` on the release 1.1 build, and compared with make signoff 5 (``bahia_roc`` and ``bahia_roc-eco``). "Flow before" is the old report's set-up rebuilt on the same database, split by mode, corner and check. The first gated layout gave the same agreement (0.05 ps at most, with +0.3678 ns on the entry 23 enable).

.. list-table:: Worst slack in ns (difference in ps)
   :header-rows: 1

   * - Check
     - Mode
     - Corner
     - Flow before
     - Flow now
     - Sign-off
     - Difference
     - Late change, flow now
     - Late change, sign-off
   * - setup
     - func
     - slow
     - +0.999
     - +1.0052
     - +1.0052
     - 0.0
     - +0.8584
     - +0.8584
   * - setup
     - func
     - fast
     - +3.834
     - +3.9250
     - +3.9250
     - 0.0
     - +3.9237
     - +3.9237
   * - setup
     - shift
     - slow
     - +2.055
     - +2.0984
     - +2.0984
     - 0.0
     - +2.0984
     - +2.0984
   * - setup
     - shift
     - fast
     - +4.196
     - +4.2146
     - +4.2146
     - 0.0
     - +4.2146
     - +4.2146
   * - setup
     - capture
     - slow
     - +2.055
     - +2.0984
     - +2.0984
     - 0.0
     - +2.0984
     - +2.0984
   * - setup
     - capture
     - fast
     - +4.196
     - +4.2146
     - +4.2146
     - 0.0
     - +4.2146
     - +4.2146
   * - hold
     - func
     - slow
     - +0.334
     - +0.3549
     - +0.3549
     - 0.0
     - +0.3549
     - +0.3549
   * - hold
     - func
     - fast
     - +0.125
     - +0.1263
     - +0.1263
     - 0.0
     - +0.1263
     - +0.1263
   * - hold
     - shift
     - slow
     - +0.375
     - +0.3838
     - +0.3838
     - 0.0
     - +0.3838
     - +0.3838
   * - hold
     - shift
     - fast
     - +0.125
     - +0.1263
     - +0.1263
     - 0.0
     - +0.1263
     - +0.1263
   * - hold
     - capture
     - slow
     - +0.375
     - +0.3838
     - +0.3838
     - 0.0
     - +0.3838
     - +0.3838
   * - hold
     - capture
     - fast
     - +0.125
     - +0.1263
     - +0.1263
     - 0.0
     - +0.1263
     - +0.1263
   * - clock gating setup
     - func
     - slow
     - +1.217
     - +1.4156
     - +1.4156
     - 0.0
     - +1.4154
     - +1.4154
   * - clock gating setup
     - func
     - fast
     - +5.353
     - +5.6457
     - +5.6457
     - 0.0
     - +5.6448
     - +5.6448
   * - clock gating setup
     - shift
     - slow
     - +20.671
     - +20.8136
     - +20.8136
     - 0.0
     - +20.8118
     - +20.8118
   * - clock gating setup
     - shift
     - fast
     - +23.107
     - +23.2192
     - +23.2192
     - 0.0
     - +23.2189
     - +23.2189
   * - clock gating setup
     - capture
     - slow
     - +20.671
     - +20.8136
     - +20.8136
     - 0.0
     - +20.8118
     - +20.8118
   * - clock gating setup
     - capture
     - fast
     - +23.107
     - +23.2192
     - +23.2192
     - 0.0
     - +23.2189
     - +23.2189
   * - clock gating hold
     - func
     - slow
     - +0.846
     - +0.8745
     - +0.8745
     - 0.0
     - +0.8745
     - +0.8745
   * - clock gating hold
     - func
     - fast
     - +0.323
     - +0.3281
     - +0.3281
     - 0.0
     - +0.3281
     - +0.3281
   * - clock gating hold
     - shift
     - slow
     - +0.846
     - +0.8745
     - +0.8745
     - 0.0
     - +0.8745
     - +0.8745
   * - clock gating hold
     - shift
     - fast
     - +0.323
     - +0.3281
     - +0.3281
     - 0.0
     - +0.3281
     - +0.3281
   * - clock gating hold
     - capture
     - slow
     - +0.846
     - +0.8745
     - +0.8745
     - 0.0
     - +0.8745
     - +0.8745
   * - clock gating hold
     - capture
     - fast
     - +0.323
     - +0.3281
     - +0.3281
     - 0.0
     - +0.3281
     - +0.3281


Every worst path has the same endpoint in both, and shift and capture have the same worst paths.

Not checked
-----------

The typical corner is not reported, since sign-off judges slack at the slow and fast corners only. The report ran on saved databases from a stand-in for the end of the final stage, not through ``make final``, and the metal-only change had no signed-off database to compare with.
