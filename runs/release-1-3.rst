Release 1.3
===========

make signoff 7
--------------

The closing run of release 1.3 was made in a fresh clone of commit c9f4fd4, beside the locked limits so that the lock check applies, with an empty build folder and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``. It built the three databases in 31 minutes (20:11 to 20:42): synthesis, floorplan, placement with the shared ties and the sea, clock trees with the SRAM taps and the chains regrouped, global route with downsizing, routing, the routed repair, GDS and hand-off views of the frozen chip, then the late change and the metal-only change on it. The sign-off command ran on the frozen chip (51 minutes) and the late change (66 minutes) side by side, and on the metal-only change (58 minutes) once the frozen chip's run had ended. The own checks then ran on all three layouts (22:31 to 22:49)::

    SIGNOFF PASS bahia_roc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS bahia_roc-eco: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS bahia_roc-metal: 30 passed; not applicable: rebuilt, levels, faults, record
    own checks: 0 of 11 failed, logs in build/checks
    own checks: 0 of 10 failed, logs in build/checks-eco
    own checks: 0 of 11 failed, logs in build/checks-metal

The three routed databases came out with the same DEF as the development build of the run record Area recovery (SHA-256 ``71a2f6e7...``, ``4c462ac1...`` and ``79005cf0...`` for the frozen chip, the late change and the metal-only change), whose whole sign-off had passed every check but the record, which compared it with release 1.2.

Release runs
------------

The record of make signoff 7 was committed as 722c7d4, the release commit, and the clone was brought to it. ``signoff run --release`` then ran on the three configurations side by side, on the build of make signoff 7 (22:50 to 00:00)::

    SIGNOFF PASS bahia_roc: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS bahia_roc-eco: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS bahia_roc-metal: 31 passed; not applicable: rebuilt, levels, faults

The record check passed 21 of 21, 22 of 22 and 22 of 22 items. The release mode leaves out the kit's extra DRC rules, which make signoff 7 ran with 0 violations on all three databases.

Figures
-------

.. list-table:: Sign-off figures of make signoff 7
   :header-rows: 1

   * - Figure
     - Frozen chip
     - Late change
     - Metal-only change
   * - standard-cell area (``cell_area_um2``, at most 895,000)
     - 874,557 um2
     - 876,803 um2
     - 876,803 um2
   * - setup slack, worst of every mode and corner
     - +1.287 ns
     - +1.287 ns
     - +0.313 ns
   * - hold slack, worst of every mode and corner
     - +0.098 ns
     - +0.098 ns
     - +0.098 ns
   * - core power on the workload
     - 28.15 mW
     - 27.99 mW
     - 28.01 mW
   * - power with the pads
     - 47.96 mW
     - 45.64 mW
     - 45.66 mW
   * - static IR drop, VDD and VSS
     - 0.392%, 0.258%
     - 0.389%, 0.255%
     - 0.389%, 0.255%
   * - coverage, lines and branches
     - 100% (706 of 706), 100% (261 of 261)
     - 100% (707 of 707), 100% (261 of 261)
     - 100% (721 of 721), 100% (271 of 271)
   * - mutants, main and control draws
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - placed cells, spares included
     - 40,146
     - 40,277 (136 added, 5 removed, 0.35%)
     - 40,277 (none created, removed, moved or resized; 167 spares taken)
   * - DRC, LVS
     - 0 (863 rules with the extra deck), 25 of 25
     - same
     - same
   * - hold cells (own check ``hold_cells``)
     - 878
     - 878
     - 878

The late change's hold repair found no frozen endpoint under the margin on its routed wires, so it added no hold cell. The metal-only change's worst path is the base's SPI read path through two spares 377 and 398 um away, +0.313 ns against +0.405 ns in release 1.2; no cell of the downsizing lies on it, and it stays above the +0.25 ns under which its cones would have left the downsizing.

Timing of each stage against sign-off
-------------------------------------

Each stage prints its worst setup and hold slack for every scene as it times them, and the last report of each routed stage times the saved layout as sign-off does (OpenRCX extraction in OpenROAD's timer). ``scripts/stage_timing.py`` compares them with sign-off's figures of make signoff 7. Columns marked with a star are held to 50 ps: the routed repair's own timing after it, the late change's hold repair's own timing, the metal-only change's own timing of its repairs, and the last report of each routed stage. None is over. The routed repairs read the router's own extraction with the corner's factor, which reads setup up to 45 ps worse than sign-off in the test modes at slow, on the ``spi_miso`` output path. Placement, clock stage and global route have ideal or estimated wires and no bound.

.. list-table:: bahia_roc: worst slack in ns, each stage's difference from sign-off in ps
   :header-rows: 1

   * - Check
     - Mode
     - Corner
     - Sign-off
     - placement
     - clock stage
     - global route
     - routed repair *
     - final routes
     - last report *
   * - setup
     - func
     - slow
     - +1.2866
     - +0.5324 (-754.2)
     - +0.2244 (-1062.2)
     - +0.6579 (-628.7)
     - +1.2772 (-9.4)
     - +1.2819 (-4.7)
     - +1.2866 (-0.0)
   * - setup
     - func
     - fast
     - +3.9757
     - +3.6986 (-277.1)
     - +3.8128 (-162.9)
     - +3.8416 (-134.1)
     - +3.9445 (-31.2)
     - +3.9445 (-31.2)
     - +3.9757 (+0.0)
   * - setup
     - shift
     - slow
     - +1.3696
     - none
     - +1.0148 (-354.8)
     - +0.8774 (-492.2)
     - +1.3242 (-45.4)
     - +1.3242 (-45.4)
     - +1.3696 (+0.0)
   * - setup
     - shift
     - fast
     - +4.6998
     - none
     - +4.6571 (-42.7)
     - +4.8137 (+113.9)
     - +4.6982 (-1.6)
     - +4.6982 (-1.6)
     - +4.6998 (-0.0)
   * - setup
     - capture
     - slow
     - +1.3695
     - none
     - +1.0148 (-354.7)
     - +0.8775 (-492.0)
     - +1.3242 (-45.3)
     - +1.3242 (-45.3)
     - +1.3695 (-0.0)
   * - setup
     - capture
     - fast
     - +4.6998
     - none
     - +4.6571 (-42.7)
     - +4.8137 (+113.9)
     - +4.6982 (-1.6)
     - +4.6982 (-1.6)
     - +4.6998 (-0.0)
   * - hold
     - func
     - slow
     - +0.2051
     - -0.6759 (-881.0)
     - +0.1187 (-86.4)
     - +0.1110 (-94.1)
     - +0.2117 (+6.6)
     - +0.2112 (+6.1)
     - +0.2051 (-0.0)
   * - hold
     - func
     - fast
     - +0.0982
     - -0.2772 (-375.4)
     - +0.1002 (+2.0)
     - +0.1021 (+3.9)
     - +0.1003 (+2.1)
     - +0.1009 (+2.7)
     - +0.0982 (-0.0)
   * - hold
     - shift
     - slow
     - +0.2229
     - none
     - +0.1348 (-88.1)
     - +0.1089 (-114.0)
     - +0.2057 (-17.2)
     - +0.2058 (-17.1)
     - +0.2229 (+0.0)
   * - hold
     - shift
     - fast
     - +0.1051
     - none
     - +0.1017 (-3.4)
     - +0.1003 (-4.8)
     - +0.1016 (-3.5)
     - +0.1016 (-3.5)
     - +0.1051 (-0.0)
   * - hold
     - capture
     - slow
     - +0.2228
     - none
     - +0.1345 (-88.3)
     - +0.1088 (-114.0)
     - +0.2054 (-17.4)
     - +0.2055 (-17.3)
     - +0.2228 (-0.0)
   * - hold
     - capture
     - fast
     - +0.1051
     - none
     - +0.1017 (-3.4)
     - +0.1002 (-4.9)
     - +0.1016 (-3.5)
     - +0.1016 (-3.5)
     - +0.1051 (-0.0)


.. list-table:: bahia_roc-eco: worst slack in ns, each stage's difference from sign-off in ps
   :header-rows: 1

   * - Check
     - Mode
     - Corner
     - Sign-off
     - late change's hold repair *
     - final routes
     - last report *
   * - setup
     - func
     - slow
     - +1.2868
     - +1.2819 (-4.9)
     - +1.2819 (-4.9)
     - +1.2868 (-0.0)
   * - setup
     - func
     - fast
     - +3.9756
     - +3.9445 (-31.1)
     - +3.9445 (-31.1)
     - +3.9756 (+0.0)
   * - setup
     - shift
     - slow
     - +1.3696
     - +1.3242 (-45.4)
     - +1.3242 (-45.4)
     - +1.3696 (+0.0)
   * - setup
     - shift
     - fast
     - +4.6998
     - +4.6982 (-1.6)
     - +4.6982 (-1.6)
     - +4.6998 (-0.0)
   * - setup
     - capture
     - slow
     - +1.3695
     - +1.3242 (-45.3)
     - +1.3242 (-45.3)
     - +1.3695 (-0.0)
   * - setup
     - capture
     - fast
     - +4.6998
     - +4.6982 (-1.6)
     - +4.6982 (-1.6)
     - +4.6998 (-0.0)
   * - hold
     - func
     - slow
     - +0.2061
     - +0.2132 (+7.1)
     - +0.2132 (+7.1)
     - +0.2061 (+0.0)
   * - hold
     - func
     - fast
     - +0.0982
     - +0.1009 (+2.7)
     - +0.1009 (+2.7)
     - +0.0982 (-0.0)
   * - hold
     - shift
     - slow
     - +0.2193
     - +0.2058 (-13.5)
     - +0.2058 (-13.5)
     - +0.2193 (-0.0)
   * - hold
     - shift
     - fast
     - +0.1024
     - +0.1015 (-0.9)
     - +0.1015 (-0.9)
     - +0.1024 (-0.0)
   * - hold
     - capture
     - slow
     - +0.2193
     - +0.2056 (-13.7)
     - +0.2056 (-13.7)
     - +0.2193 (+0.0)
   * - hold
     - capture
     - fast
     - +0.1024
     - +0.1015 (-0.9)
     - +0.1015 (-0.9)
     - +0.1024 (-0.0)


.. list-table:: bahia_roc-metal: worst slack in ns, each stage's difference from sign-off in ps
   :header-rows: 1

   * - Check
     - Mode
     - Corner
     - Sign-off
     - metal-only change's own timing *
     - last report *
   * - setup
     - func
     - slow
     - +0.3126
     - +0.2984 (-14.2)
     - +0.3126 (-0.0)
   * - setup
     - func
     - fast
     - +3.9751
     - +3.9440 (-31.1)
     - +3.9751 (-0.0)
   * - setup
     - shift
     - slow
     - +1.3688
     - +1.3237 (-45.1)
     - +1.3688 (-0.0)
   * - setup
     - shift
     - fast
     - +4.7000
     - +4.6983 (-1.7)
     - +4.7000 (+0.0)
   * - setup
     - capture
     - slow
     - +1.3688
     - +1.3237 (-45.1)
     - +1.3688 (-0.0)
   * - setup
     - capture
     - fast
     - +4.7000
     - +4.6983 (-1.7)
     - +4.7000 (+0.0)
   * - hold
     - func
     - slow
     - +0.2043
     - +0.2107 (+6.4)
     - +0.2043 (-0.0)
   * - hold
     - func
     - fast
     - +0.0982
     - +0.1011 (+2.9)
     - +0.0982 (-0.0)
   * - hold
     - shift
     - slow
     - +0.2143
     - +0.1988 (-15.5)
     - +0.2143 (+0.0)
   * - hold
     - shift
     - fast
     - +0.0995
     - +0.0990 (-0.5)
     - +0.0995 (-0.0)
   * - hold
     - capture
     - slow
     - +0.2141
     - +0.1985 (-15.6)
     - +0.2141 (+0.0)
   * - hold
     - capture
     - fast
     - +0.0995
     - +0.0990 (-0.5)
     - +0.0995 (-0.0)

Kit Liberty cross-check
-----------------------

``make kit-timing`` timed the frozen chip of make signoff 7 with the kit's newer standard-cell Liberty on sign-off's parasitics and constraints::

    FIGURE kit Liberty slow capture hold +0.2040 ns at u_core.g_column[4].u_data_fifo.u_rd_ptr_sync/meta[2]$_DFF_PN0_/D
    FIGURE kit Liberty slow capture setup +1.4246 ns at spi_miso
    FIGURE kit Liberty slow func hold +0.1437 ns at u_core.g_column[4].u_data_fifo.g_data.u_sram.u_macro/A_DIN[6]
    FIGURE kit Liberty slow func setup +1.3404 ns at u_core.g_column[0].u_data_fifo.rd_data[0]$_DFF_P_/D
    FIGURE kit Liberty slow shift hold +0.2041 ns at u_core.g_column[4].u_data_fifo.u_rd_ptr_sync/meta[2]$_DFF_PN0_/D
    FIGURE kit Liberty slow shift setup +1.4247 ns at spi_miso
    FIGURE kit Liberty fast capture hold +0.0783 ns at u_core.g_column[2].u_data_fifo.u_rd_ptr_sync/meta[3]$_DFF_PN0_/D
    FIGURE kit Liberty fast capture setup +4.6795 ns at u_core.u_spi.miso_shift[8]$_DFF_NP0_/RESET_B
    FIGURE kit Liberty fast func hold +0.0856 ns at u_core.g_column[0].u_status_fifo.g_status.u_sram.u_macro/B_ADDR[2]
    FIGURE kit Liberty fast func setup +3.9596 ns at scan_lockup_5/D
    FIGURE kit Liberty fast shift hold +0.0783 ns at u_core.g_column[2].u_data_fifo.u_rd_ptr_sync/meta[3]$_DFF_PN0_/D
    FIGURE kit Liberty fast shift setup +4.6795 ns at u_core.u_spi.miso_shift[8]$_DFF_NP0_/RESET_B

Hold stays positive with it, +0.078 ns at the fast corner in the test modes, 20 ps under sign-off's +0.098 ns.

Hold margin
-----------

``make hold-margin`` measured the four parts on the three databases of make signoff 7, with their own late and metal-only changes as the fourth part::

    PART slow flow to sign-off after routing: 0.1270 ns over 63 endpoints, at u_core.g_column[4].u_data_fifo.g_data.u_sram.u_macro/A_DIN[2] (func)
    PART slow routed repair to final routes: 0.0467 ns over 63 endpoints, at u_core.g_column[0].u_data_fifo.g_data.u_sram.u_macro/A_DIN[20] (func)
    PART slow kit's newer Liberty, early paths: 0.0424 ns over 63 endpoints, at u_core.g_column[4].u_data_fifo.u_rd_ptr_sync/meta[2]$_DFF_PN0_/D (capture)
    PART slow frozen endpoints lost to the changes: 0.0044 ns over 63 endpoints, at u_core.g_column[4].u_data_fifo.u_rd_ptr_sync/meta[2]$_DFF_PN0_/D (shift)
    FIGURE hold_margin_slow_ns 0.2205
    PART fast flow to sign-off after routing: 0.0066 ns over 26548 endpoints, at u_core.g_column[0].u_data_fifo.g_data.u_sram.u_macro/A_DIN[17] (func)
    PART fast routed repair to final routes: 0.0146 ns over 26548 endpoints, at u_core.g_column[0].u_data_fifo.g_data.u_sram.u_macro/A_DIN[20] (func)
    PART fast kit's newer Liberty, early paths: 0.0371 ns over 26548 endpoints, at u_core.u_regs.trigger_threshold[3]$_DFFE_PN0P_/D (capture)
    PART fast frozen endpoints lost to the changes: 0.0157 ns over 26548 endpoints, at u_core.g_column[0].u_status_fifo.wr_level[8]$_DFF_PN0_/SCD (func)
    FIGURE hold_margin_fast_ns 0.0740

The fast corner, where the repairs bring endpoints to the margin, sums to 0.074 ns, under the 0.10 ns that every repair kept. At the slow corner the parts sum to 0.220 ns over 63 endpoints (61 SRAM write pins), none of which a repair brought near the margin: the worst slow hold at sign-off is +0.205 ns (plan, section Area recovery).

Hold cells by class
-------------------

``scripts/hold_cells.py`` on the frozen chip of make signoff 7 (own check ``hold_cells``)::

    Hold cells by the class and region of the endpoint that they protect
    ============= ==== ==== ======= ========== ===== ======= ==== ===== ========
    class         west east readout supervisor north channel pads cells area um2
    ============= ==== ==== ======= ========== ===== ======= ==== ===== ========
    sram_A_DIN    84   123                                        207   2079.3
    sram_A_ADDR   46   46                                         92    1181.2
    sram_B_ADDR   42   14                                         56    647.7
    scan_hop      3         16      1          1     13           34    366.5
    register_data 46   17   31      48         4     274          420   4804.5
    output_port                                              62   62    999.7
    reset_pin                       2                             2     32.7
    other                           4                1            5     70.8
    total         221  200  47      55         5     288     62   878   10182.4
    ============= ==== ==== ======= ========== ===== ======= ==== ===== ========
    

Timed on make signoff 7's parasitics by ``scripts/hold_classes.tcl``, one session a corner, and summed by ``scripts/hold_cells.py --timing-table``. Skew is the capture clock's arrival less the launch clock's, after the reconvergence credit, so a negative skew at an SRAM pin is the lead of its clock. The last column is the worst slack with the delay of the endpoint's hold cells taken off.

::

    ============= ======= ====== ========= ========== =========== ========== =============== ============== =========== ========================
    class         mode    corner endpoints hold cells skew median skew worst hold req median hold req worst slack worst slack without hold cells
    ============= ======= ====== ========= ========== =========== ========== =============== ============== =========== ========================
    sram_A_DIN    func    slow   141       207        -0.766      -0.449     1.016           1.042          0.205       -0.128
    sram_A_DIN    func    fast   141       207        -0.295      -0.183     0.391           0.402          0.098       -0.058
    sram_A_ADDR   func    slow   62        92         -0.769      -0.415     0.917           1.064          0.343       -0.192
    sram_A_ADDR   func    fast   62        92         -0.310      -0.184     0.390           0.420          0.106       -0.076
    sram_B_ADDR   func    slow   43        56         -0.680      -0.307     0.880           0.972          0.344       -0.350
    sram_B_ADDR   func    fast   43        56         -0.273      -0.133     0.364           0.404          0.104       -0.180
    scan_hop      func    slow   34        34         0.150       0.327      -0.231          -0.222         0.316       0.194
    scan_hop      func    fast   34        34         0.082       0.126      -0.093          -0.091         0.128       0.083
    scan_hop      shift   slow   34        34         0.149       0.327      -0.231          -0.222         0.316       0.195
    scan_hop      shift   fast   34        34         0.082       0.126      -0.093          -0.091         0.128       0.083
    scan_hop      capture slow   34        34         0.149       0.327      -0.231          -0.222         0.316       0.195
    scan_hop      capture fast   34        34         0.082       0.126      -0.093          -0.091         0.128       0.083
    register_data func    slow   93        131        0.145       2.963      -0.247          -0.223         0.310       -1.259
    register_data func    fast   93        131        0.080       1.189      -0.101          -0.093         0.137       -0.554
    register_data shift   slow   341       420        0.268       3.015      -0.238          -0.222         0.223       0.021
    register_data shift   fast   341       420        0.106       1.201      -0.095          -0.092         0.109       0.007
    register_data capture slow   341       420        0.268       3.015      -0.238          -0.222         0.223       0.021
    register_data capture fast   341       420        0.106       1.201      -0.095          -0.092         0.109       0.007
    output_port   func    slow   9         62         4.552       4.567      1.000           1.000          2.491       -1.180
    output_port   func    fast   9         62         1.976       1.994      1.000           1.000          0.150       -1.341
    output_port   shift   slow   9         62         -2.434      -2.433     0.000           0.000          10.470      6.802
    output_port   shift   fast   9         62         -1.005      -0.997     0.000           0.000          4.143       2.641
    output_port   capture slow   9         62         -2.434      -2.433     0.000           0.000          10.470      6.801
    output_port   capture fast   9         62         -1.005      -0.997     0.000           0.000          4.143       2.641
    reset_pin     func    slow   1         2          52.510      52.510     -0.177          -0.177         50.150      49.055
    reset_pin     func    fast   1         2          51.050      51.050     -0.068          -0.068         50.040      49.564
    reset_pin     shift   slow   1         2          23.370      23.370     -0.177          -0.177         24.300      23.205
    reset_pin     shift   fast   1         2          21.410      21.410     -0.068          -0.068         24.680      24.204
    reset_pin     capture slow   1         2          23.370      23.370     -0.177          -0.177         24.300      23.205
    reset_pin     capture fast   1         2          21.410      21.410     -0.068          -0.068         24.680      24.204
    other         func    slow   2         4          0.723       1.900      0.144           0.537          0.658       -1.090
    other         func    fast   2         4          0.302       0.790      0.061           0.223          0.249       -0.496
    other         shift   slow   2         4          1.547       2.701      -0.247          -0.245         0.706       0.365
    other         shift   fast   2         4          0.641       1.131      -0.101          -0.100         0.264       0.128
    other         capture slow   2         4          1.547       2.701      -0.247          -0.245         0.707       0.365
    other         capture fast   2         4          0.641       1.131      -0.101          -0.100         0.264       0.128
    ============= ======= ====== ========= ========== =========== ========== =============== ============== =========== ========================
    
    ============= ============ ===== ========================
    class         worst corner mode  slack without hold cells
    ============= ============ ===== ========================
    sram_A_DIN    slow         func  -0.128
    sram_A_ADDR   slow         func  -0.192
    sram_B_ADDR   slow         func  -0.350
    scan_hop      fast         func  0.083
    register_data slow         func  -1.259
    output_port   fast         func  -1.341
    reset_pin     slow         shift 23.205
    other         slow         func  -1.090
    ============= ============ ===== ========================

The same tables of release 1.2, from its make signoff 6 and that run's parasitics::

    Hold cells by the class and region of the endpoint that they protect
    ============= ==== ==== ======= ========== ===== ======= ==== ===== ========
    class         west east readout supervisor north channel pads cells area um2
    ============= ==== ==== ======= ========== ===== ======= ==== ===== ========
    sram_A_DIN    422  304                                        726   9743.3
    sram_A_ADDR   165  114                                        279   3354.8
    sram_A_MEN         1                                          1     7.3
    sram_B_ADDR   168  117                                        285   3062.7
    sram_B_MEN    2    1                                          3     21.8
    sram_B_REN    5    1                                          6     43.5
    scan_hop      173  25   509     284        376   62           1429  10538.0
    lockup_latch            1       3                             4     29.0
    register_data 60   15   43      136        10    379          643   8415.2
    output_port                                              52   52    834.6
    reset_pin                       3                             3     47.2
    other              24           10               24           58    780.2
    total         995  602  553     436        386   465     52   3489  36877.7

    ============= ======= ====== ========= ========== =========== ========== =============== ============== =========== ========================
    class         mode    corner endpoints hold cells skew median skew worst hold req median hold req worst slack worst slack without hold cells
    ============= ======= ====== ========= ========== =========== ========== =============== ============== =========== ========================
    sram_A_DIN    func    slow   280       726        0.061       0.263      0.965           1.006          0.317       -0.825
    sram_A_DIN    func    fast   280       726        0.026       0.098      0.370           0.384          0.139       -0.362
    sram_A_ADDR   func    slow   102       279        0.031       0.170      0.797           0.854          0.403       -0.582
    sram_A_ADDR   func    fast   102       279        0.013       0.076      0.325           0.343          0.144       -0.287
    sram_A_MEN    func    slow   1         1          0.059       0.059      0.369           0.369          0.648       0.244
    sram_A_MEN    func    fast   1         1          0.032       0.032      0.167           0.167          0.186       0.038
    sram_B_ADDR   func    slow   101       285        0.045       0.154      0.805           0.855          0.405       -0.641
    sram_B_ADDR   func    fast   101       285        0.019       0.067      0.328           0.343          0.139       -0.290
    sram_B_MEN    func    slow   3         3          0.108       0.135      0.394           0.396          0.670       0.307
    sram_B_MEN    func    fast   3         3          0.042       0.047      0.174           0.175          0.186       0.058
    sram_B_REN    func    slow   4         6          0.070       0.135      0.428           0.437          0.636       0.161
    sram_B_REN    func    fast   4         6          0.028       0.047      0.184           0.187          0.176       0.015
    scan_hop      func    slow   1159      1429       0.081       0.207      -0.231          -0.219         0.469       0.305
    scan_hop      func    fast   1159      1429       0.034       0.084      -0.093          -0.090         0.160       0.090
    scan_hop      shift   slow   1159      1429       0.081       0.206      -0.231          -0.219         0.469       0.306
    scan_hop      shift   fast   1159      1429       0.035       0.084      -0.093          -0.090         0.160       0.090
    scan_hop      capture slow   1159      1429       0.081       0.206      -0.231          -0.219         0.469       0.306
    scan_hop      capture fast   1159      1429       0.035       0.084      -0.093          -0.090         0.160       0.090
    lockup_latch  func    slow   3         4          0.095       0.163      -0.106          -0.096         0.561       0.348
    lockup_latch  func    fast   3         4          0.032       0.063      -0.044          -0.042         0.195       0.112
    lockup_latch  shift   slow   3         4          0.096       0.162      -0.106          -0.096         0.561       0.347
    lockup_latch  shift   fast   3         4          0.033       0.063      -0.044          -0.042         0.195       0.112
    lockup_latch  capture slow   3         4          0.096       0.162      -0.106          -0.096         0.561       0.348
    lockup_latch  capture fast   3         4          0.033       0.063      -0.044          -0.042         0.195       0.112
    register_data func    slow   126       244        0.082       2.664      -0.242          -0.220         0.501       -1.312
    register_data func    fast   126       244        0.040       1.125      -0.100          -0.092         0.180       -0.572
    register_data shift   slow   412       643        0.204       2.741      -0.246          -0.220         0.501       -0.616
    register_data shift   fast   412       643        0.087       1.146      -0.099          -0.092         0.180       -0.297
    register_data capture slow   412       643        0.204       2.741      -0.246          -0.220         0.501       -0.616
    register_data capture fast   412       643        0.087       1.146      -0.099          -0.092         0.180       -0.297
    output_port   func    slow   7         52         4.644       4.674      1.000           1.000          3.513       -1.367
    output_port   func    fast   7         52         2.018       2.030      1.000           1.000          0.628       -1.416
    output_port   shift   slow   7         52         -1.415      -1.389     0.000           0.000          7.908       5.722
    output_port   shift   fast   7         52         -0.558      -0.552     0.000           0.000          2.974       2.174
    output_port   capture slow   7         52         -1.415      -1.389     0.000           0.000          7.908       5.722
    output_port   capture fast   7         52         -0.558      -0.552     0.000           0.000          2.974       2.174
    reset_pin     func    slow   1         3          1.912       1.912      -0.175          -0.175         1.158       -0.330
    reset_pin     func    fast   1         3          0.793       0.793      -0.067          -0.067         0.446       -0.174
    reset_pin     shift   slow   1         3          2.094       2.094      -0.175          -0.175         5.976       4.488
    reset_pin     shift   fast   1         3          0.865       0.865      -0.067          -0.067         5.375       4.756
    reset_pin     capture slow   1         3          2.094       2.094      -0.175          -0.175         5.976       4.488
    reset_pin     capture fast   1         3          0.865       0.865      -0.067          -0.067         5.375       4.756
    other         func    slow   23        54         0.073       4.675      0.395           1.000          0.468       -1.155
    other         func    fast   23        54         0.032       2.033      0.173           1.000          0.138       -1.332
    other         shift   slow   5         10         0.722       2.113      -0.244          -0.244         0.943       0.041
    other         shift   fast   5         10         0.310       0.866      -0.100          -0.100         0.345       -0.031
    other         capture slow   5         10         0.722       2.113      -0.244          -0.244         0.943       0.041
    other         capture fast   5         10         0.310       0.866      -0.100          -0.100         0.345       -0.030
    ============= ======= ====== ========= ========== =========== ========== =============== ============== =========== ========================
    
    ============= ============ ==== ========================
    class         worst corner mode slack without hold cells
    ============= ============ ==== ========================
    sram_A_DIN    slow         func -0.825
    sram_A_ADDR   slow         func -0.582
    sram_A_MEN    fast         func 0.038
    sram_B_ADDR   slow         func -0.641
    sram_B_MEN    fast         func 0.058
    sram_B_REN    fast         func 0.015
    scan_hop      fast         func 0.090
    lockup_latch  fast         func 0.112
    register_data slow         func -1.312
    output_port   fast         func -1.416
    reset_pin     slow         func -0.330
    other         fast         func -1.332
    ============= ============ ==== ========================
