SRAM channels and global-route overflow
=======================================

The floorplan check (``make check``) failed on its first real run: the pin channels of the status SRAMs of columns 0 and 4 were 0.53 um short, because the data SRAM below each of them reached into the channel::

    FAIL sram u_core.g_column[0].u_status_fifo...: pin channel blocked by u_core.g_column[2].u_data_fifo...

The stack pitch had been rounded to the row grid as a whole, while the SRAM's own offset was rounded up separately, so each level gained 0.53 um over its pitch. The floorplan now rounds the SRAM height and the channel to rows one by one and adds them, which gives a data pitch of 306.18 um and a status pitch of 200.34 um.

Global route then went from 3 to 1 track of overflow. The one remaining overflow is on Metal2 in the supervisor, at (1382, 1282) um, where the event table packs at the placement density of 0.60::

    Total          3935528        385922            9.81%             0 /  1 /  1
    [INFO GRT-9011] Tightest area (1382.4, 1281.6) (1411.2, 1310.4) um: 110% of what detailed routing can fill

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - channels clear
     - 10 of 12
     - 12 of 12
   * - overflow (tracks)
     - 3
     - 1
   * - clk_core WNS at global route
     - +0.68 ns
     - +0.62 ns
   * - routing usage
     - 9.89%
     - 9.81%

The overflow is not zero yet, which the design review asks for at the first placement. Detailed routing, DRC and the clock tree were not run.
