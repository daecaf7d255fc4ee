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
     - +120.7
     - bounded +293.3, core_clk +120.7, reg_clk +5459.9
     - 0.0
     - -19.3
     - 9483
     - met
   * - after clock tree
     - 50
     - +36.7
     - bounded +268.1, core_clk +36.8, reg_clk +5451.1
     - 0.0
     - 7.2
     - 10593
     - miss
   * - after global route
     - 25
     - +48.0
     - bounded +232.4, core_clk +48.0, reg_clk +5487.4
     - 0.0
     - 10.4
     - 10819
     - met
   * - after detailed route
     - 0
     - +48.4
     - bounded +222.5, core_clk +48.4, reg_clk +5486.2
     - 0.0
     - 6.3
     - 10819
     - met

Misses:

- after clock tree: WNS +36.7 ps against a margin of 50 ps (worst by group: bounded +268.1, core_clk +36.8, reg_clk +5451.1)
