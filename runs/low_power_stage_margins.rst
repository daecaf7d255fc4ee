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
     - +108.7
     - bounded +201.8, core_clk +108.7, reg_clk +5455.6
     - 0.0
     - -14.4
     - 9544
     - met
   * - after clock tree
     - 50
     - +51.6
     - bounded +245.0, core_clk +51.6, reg_clk +5444.2
     - 0.0
     - 10.0
     - 10234
     - met
   * - after global route
     - 25
     - +45.7
     - bounded +246.3, core_clk +45.7, reg_clk +5489.7
     - 0.0
     - 10.1
     - 10452
     - met
   * - after detailed route
     - 0
     - +69.5
     - bounded +235.2, core_clk +69.5, reg_clk +5490.9
     - 0.0
     - 10.1
     - 10452
     - met

Every checkpoint meets its margin.
