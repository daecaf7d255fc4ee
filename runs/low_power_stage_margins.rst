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
     - +100.9
     - bounded +304.6, core_clk +101.0, reg_clk +5393.8
     - 0.0
     - -14.1
     - 9418
     - met
   * - after clock tree
     - 50
     - +52.4
     - bounded +239.9, core_clk +52.4, reg_clk +5377.0
     - 0.0
     - 9.9
     - 10250
     - met
   * - after global route
     - 25
     - +61.7
     - bounded +242.4, core_clk +61.8, reg_clk +5378.7
     - 0.0
     - 10.5
     - 10577
     - met
   * - after detailed route
     - 0
     - +43.3
     - bounded +205.9, core_clk +43.3, reg_clk +5327.1
     - 0.0
     - 5.3
     - 10577
     - met

Every checkpoint meets its margin.
