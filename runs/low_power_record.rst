Release 1.3 record run
======================

The main figures of the low-power level were recorded by a whole sign-off
run with ``--record`` on the layout of the second 1.3 flow run (routed DEF
``69a5d35ea7fe``, run record Release 1.3 layout flow). The run read a copy of
``signoff/guadiana_ioc_low_power.toml`` whose ``def`` and ``gds`` named that
run's folder, ``build/low_power/pnr_try/final``, in the working tree over
``bd95c33``, whose flow files were then committed unchanged as ``4a38cd7``. A later ``make lp-pnr-views`` in the main build
folder wrote the same DEF, GDS and netlist, byte for byte. It took 4,316 s
with ``-j 6``, and wrote the 17 rows of ``guadiana_ioc_low_power`` in
runs/signoff.csv:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 357 s
   PASS  equiv        6 of 6 items passed, 422 s
   PASS  crossings    11 of 11 items passed, 504 s
   PASS  lvs          7 of 7 items passed, 567 s
   PASS  bench        16 of 16 items passed, 770 s
   PASS  electrical   13 of 13 items passed, 874 s
   PASS  slack        36 of 36 items passed, 878 s
   PASS  rtl          7 of 7 items passed, 1052 s
   PASS  power        4 of 4 items passed, 1256 s
   PASS  ir           2 of 2 items passed, 1521 s
   PASS  gatesim      24 of 24 items passed, 1725 s
   PASS  drc          3 of 3 items passed, 2339 s
   PASS  mutants      2 of 2 items passed, 2469 s
   PASS  clocks       16 of 16 items passed, 4286 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 193 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS guadiana_ioc_low_power: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - goal or limit
   * - power on the workload
     - 59.59 mW
     - at most 62.0 mW
   * - standard cells (``power_mw - macro_power_mw``)
     - 8.91 mW
     - at most 10.179 mW
   * - setup at SS, func and shift
     - +74.3 and +245.3 ps
     - 0
   * - hold at FF, both modes
     - +9.1 ps
     - 0
   * - static drop, VDD and VSS
     - 0.81% and 0.82%
     - 2%
   * - clock skew, port registers from the mean
     - 44.6 ps, 19.7 ps
     - sign-off's limits
   * - synthesised cells, utilisation
     - 51,882, 55.7%
     - 75,000 (our bar)

The goals check read ``power_mw`` 59.589 of 62 and ``cell_power_mw``
8.9108 of 10.179. The mutants check caught 29 of 30 (two more proved equivalent, one set
aside) and 18 of 20 in control logic, with survivors 15 (a data macro's ``ce_in`` held at 1, whose
extra reads are never used), 94 and 96 (host tracker, as in 1.2).
