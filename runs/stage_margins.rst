Stage margins
=============

Setup WNS at each checkpoint of the flow, read from the stage reports in
``build/pnr/reports/asap7/guadiana_ioc/base`` and held to the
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
     - +115.8
     - bounded +296.1, core_clk +115.8, reg_clk +5497.4
     - 0.0
     - 7.2
     - 9403
     - met
   * - after clock tree
     - 50
     - +56.9
     - bounded +288.1, core_clk +56.9, reg_clk +5491.0
     - 0.0
     - 9.5
     - 10115
     - met
   * - after global route
     - 25
     - +39.9
     - bounded +229.2, core_clk +39.9, reg_clk +5502.6
     - 0.0
     - 12.4
     - 10286
     - met
   * - after detailed route
     - 0
     - +46.8
     - bounded +226.4, core_clk +46.8, reg_clk +5493.5
     - 0.0
     - 2.7
     - 10286
     - met

Every checkpoint meets its margin.
