Stage margins
=============

Setup WNS at each checkpoint of the flow, read from the stage reports in
``low_power/pnr/reports/asap7/guadiana_ioc/base`` and held to the
margins of the specification (Timing budget). The group "bounded" holds
the paths under set_max_delay. This file is written by
``scripts/stage_margins.tcl``, which fails when a checkpoint misses.

.. list-table::
   :header-rows: 1

   * - checkpoint
     - margin (ps)
     - setup WNS (ps)
     - worst by path group (ps)
     - TNS (ps)
     - hold WNS (ps)
     - cell area (um2)
     - result
   * - after placement
     - 80
     - +106.7
     - bounded +298.4, core_clk +106.8, reg_clk +5379.9
     - 0.0
     - -13.8
     - 9434
     - met
   * - after clock tree
     - 50
     - +55.9
     - bounded +276.8, core_clk +55.9, reg_clk +5366.5
     - 0.0
     - 10.0
     - 10536
     - met
   * - after global route
     - 25
     - +57.3
     - bounded +282.2, core_clk +57.3, reg_clk +5405.7
     - 0.0
     - 11.0
     - 10708
     - met
   * - after detailed route
     - 0
     - +58.2
     - bounded +256.1, core_clk +58.2, reg_clk +5393.4
     - 0.0
     - 6.9
     - 10708
     - met

Every checkpoint meets its margin.
