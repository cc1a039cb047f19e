Run 002: first placement of both levels
=======================================

Both levels were taken through floorplan, scan swap, power grid, global
placement, chain stitching and detailed placement at MULT_WIDTH 17 (layout
flow of commit 68a1a6a), then through a global-route trial. Timing is at the
slow corner with ideal clocks, 5% derates and the setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Global-route overflow
   * - ``cem_partition``
     - detailed placement
     - +1.174
     - 0
     -
   * - ``cem_partition``
     - global-route trial
     - +1.154
     - 0
     - 0 (16% usage)
   * - ``tektite_cem``
     - global placement
     - -1.410
     - -44.9
     -
   * - ``tektite_cem``
     - detailed placement
     - +0.889
     - 0
     -
   * - ``tektite_cem``
     - global-route trial
     - -1.361
     - -10.4
     - 0, but 3.3% of the die over what detailed routing can fill

The partition's worst paths are multiplier half-products and the SRAM read
captures, all with over 1.1 ns to spare::

    path 1.174 u_mode_engine.x_m2[29]/Q  u_mode_engine.u_mult_sin_x.partial_high[22]/D
    path 1.175 u_state_y.u_sram/A_DOUT[17]  u_mode_engine.capture_y[17]/D

At the top's route trial the worst paths are the probe FIFO's read mux and the
synchronized core reset level fanning out to both FIFOs::

    u_probe_fifo.memory[5][15] -> rd_data[15]           -1.361
    u_core_hold_sync.q -> u_drive_fifo.rd_data[26]      -1.210

The FIFO placement regions were 440 um wide, so the 16-to-1 read mux spreads
across the column. The fix for the next run is compact FIFO regions beside the
west pins and a buffered reset level. The congestion sits near (100, 1008) um,
at the west edge where the FIFOs and the converter pins meet.
