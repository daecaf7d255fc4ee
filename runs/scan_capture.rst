Scan capture sequence
=====================

The scan check used to shift patterns through the chains and nothing else.
It now also gives each clock one load, capture and unload, so a capture
that goes wrong in scan mode is seen. The sequence runs on the same
Verilator model as the shift, and ``make scan-check`` runs both.

Sequence
--------

For ``core_clk`` and then ``reg_clk``, the check loads every chain with a
pseudo-random state, with ``scan_en`` high and both clocks pulsing as in the
shift. It then stops both clocks, drops ``scan_en``, gives one pulse on the
clock under test alone, raises ``scan_en`` again with the clocks stopped, and
unloads every chain. Each SDFH flop passes ``QN`` to the next ``SI``, so we
undo one inversion per flop between a flop and ``scan_out``, using each
chain's inversion count from the stitch report.

The check holds the other inputs at fixed values through both runs (below).

.. list-table::
   :header-rows: 1

   * - input
     - value
   * - ``core_rst_n``, ``reg_rst_n``
     - 1 (inactive)
   * - every other data and handshake input, ``scan_in`` during the capture
     - pseudo-random, drawn once for each clock
   * - both clocks, ``scan_en``
     - driven by the sequence

Expected state
--------------

The expected value of each flop does not come through the chains. A second
run of the same model (another process, seed 101 against 1) works as
follows:

#. It sets the SE pin of every clock gate low with ``force`` and holds
   ``scan_en`` low.
#. It writes the loaded state straight into the ``IQN`` register of each
   flop model, together with its twin register.
#. It reads the ``D`` and ``CLK`` pins of every flop, pulses the clock
   under test once, and reads ``CLK`` again while the pulse is high.

A flop whose ``CLK`` pin rose expects the inverse of its ``D`` at ``QN``. Any
other flop, whether it hangs on the other clock or sits behind a closed
clock gate, expects its loaded value.

We read the next state at the pins because a pulse on the same netlist
carries the same SE faults as the scan run. In our first version, the
reference flops were simply clocked. With one SE pin tied high, both runs
took ``SI`` into that flop and agreed, so the planted fault passed.
Forcing every flop's SE pin low in the reference did find it, but the
compiled model grew from 12 to 47 MB and the damaged run took 5 min 30 s
instead of about 3 min, so we replaced the force with the pin reads.

Both runs load the same files into every SRAM's array and its read register
with the clocks stopped. The scan run does this after the load, and the
reference run does it together with the flops. Only the read register is
seen by the capture edge. The clock gate latches are open while the clocks
are low, so they follow their inputs and need no setting. The check refuses
a netlist with any other kind of state element.

Because the second run has its own seed, any state that is left out of the
setting starts differently in the two runs and shows up as a mismatch. This
is how we caught a slip of our own. The first bench never read the input
value file, so each run drove its own random inputs, and the ``reg_clk``
capture missed at two flops (``u_reg_reset_sync.first_stage`` and
``u_csr_port.csr_ack``).

Verilator has two states, so nothing reads as X. Any character other than 0
or 1 in a flop or ``scan_out`` value counts as a mismatch. Any line of a
capture log that the check does not recognise fails the check, as does a
run that stops early or a flop that does not take its set value.

Runs
----

All runs used the final netlist and stitch report of release 1.2
(``build/way_disable/pnr/final``), three build jobs and seed 1. The check
scripts were those of 334ecfd plus the changes described here, not yet
committed. The clean run was::

  make scan-check SCAN_NETLIST=build/way_disable/pnr/final/guadiana_ioc.v \
    SCAN_REPORT=build/way_disable/pnr/final/scan_chains.rpt CHECK_DIR=build/capture/checks CHECK_JOBS=3

It passed every chain as before, and the captures gave the following:

.. list-table::
   :header-rows: 1

   * - clock
     - flops compared
     - clocked by the pulse
     - took a new value
     - mismatches
     - result
   * - ``core_clk``
     - 12,571
     - 4,297
     - 1,892
     - 0
     - PASS
   * - ``reg_clk``
     - 12,571
     - 65
     - 7
     - 0
     - PASS

The 8,209 ``core_clk`` flops that were not clocked sit behind clock gates
that the random state left closed. They were compared, but only against
their held value.

Planted fault
-------------

``scripts/scan_damage.py --tie-se 5 200`` ties the SE pin of flop 200 of
chain 5 to a constant 1 in a copy of the netlist. We chose the flop before
the first run. ``make scan-check-capture-damaged``, with the same variables
as above, passes only when every chain still shifts, the capture on the
chain's clock misses at that flop alone, and the other capture passes. It
printed::

  chain 5: SE of u_dev_port.g_entry[0].mask_q[1]$_DFF_P_ tied high
  FAIL capture on core_clk: 12571 flops compared, 4297 clocked, 1892 took a new value, 1 mismatch
    chain 5 place 200 (u_dev_port.g_entry[0].mask_q[1]$_DFF_P_): unloaded 1, expected 0
  PASS capture on reg_clk: 12571 flops compared, 65 clocked, 7 took a new value, 0 mismatches
  scan-check: FAIL (capture on core_clk, damaged.v)
  scan-check-capture-damaged: PASS (the capture on core_clk missed at chain 5 place 200 alone, as planted)

All 17 chains passed the shift on that copy. ``make scan-check-damaged``
with the same variables still fails exactly chains 3, 7 and 16 and passes.
On that copy both captures fail too, because the broken chains load wrongly
(232 and 229 flops loaded wrong, 195 and 420 mismatches on ``core_clk`` and
``reg_clk``). It took 165 s, and the capture fault run 179 s.

We also fed the check's log reader and judge with edited copies of the clean
run's logs. One ``scan_out`` bit of chain 0 turned into ``x`` gave one
mismatch at that flop. A stray ``%Warning`` line stopped the check with
"unexpected line". A reference run started without its input value file
printed Verilator's "$readmem file not found" warning, which the reader
also refused. These three were run on the functions alone, not through make.

Run time
--------

Both columns come from ``time make scan-check`` with the variables above, on
the shared machine. The column before is the unchanged check of 334ecfd
(``CHECK_DIR=build/capture/base``), and the step times are read from the
stamps of the files that each step writes.

.. list-table::
   :header-rows: 1

   * - step
     - shift only (before)
     - with the captures
   * - Verilator conversion
     - 104 s
     - 125 s
   * - C++ build
     - 45 s
     - 40 s
   * - shift run
     - 1.3 s
     - 1.6 s
   * - four capture runs
     - none
     - 3.5 s
   * - whole check
     - 153 s
     - 174 s

The bench grew from 12,700 to 63,300 lines, mostly the writes into the
flops and the reads of their ``D`` and ``CLK`` pins. The machine's load
varied between the runs, so the difference is approximate.

Not checked
-----------

- The capture pulse is zero-delay. Capture timing is left to sign-off's
  timing of the functional mode, and at-speed capture (two pulses at the
  rated period) is not a mode of this design.
- One pattern is used for each clock. A stuck SE pin is found only where
  ``D`` and ``SI`` differ in that pattern. That was so at the planted flop,
  but a second choice of flop might have passed unseen.
- Two thirds of the ``core_clk`` flops were behind closed gates and only
  held their value. On ``reg_clk`` only 7 flops changed.
- The resets were held inactive, so no synchronous reset was captured.
- The SRAM inputs and the primary outputs are not observed. The SRAM read
  register is set from a file, not read from the array.
- The flops' own SE pins are not used in the reference run. Clock gates
  are tested with SE low only.
- One seed was run.
