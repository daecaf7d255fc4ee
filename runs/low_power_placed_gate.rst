Placed-block gate on the release 1.3 layout
===========================================

Release 1.3 places the 1.2 function with a clock gate in front of each SRAM,
and its placement stage adds a buffer at every input pin that the port
isolation rule picks. Until the clock tree is built, its placement
constraints (``constraints/flow_low_power.sdc``) give the twelve gated SRAM
clock pins a latency, and they find those pins by pattern. CI built this
block through placement but judged it only with the floorplan and layout
check, which reads neither the constraints nor the supply pins. We now run
the 1.0 gate (``flow/scripts/placed_gate.tcl``) on ``3_place.def`` of the 1.3
flow with the 1.3 placement constraints and the 1.3 flow's libraries, LEFs
and settings (``make lp-pnr-gate``), and ``lp-pnr-ci`` runs it ahead of the
layout check. The gate itself is unchanged, and run record Placed-block gate
on good and damaged inputs describes it.

.. list-table::
   :header-rows: 1

   * - item
     - fails on
     - on the 1.3 placed block
   * - ``constraint_names``
     - a name or pattern given to a finder that matches nothing, in
       ``flow_low_power.sdc`` and the 1.0 constraints it sources
     - the tag and data latency patterns match 4 and 8 SRAM clock pins
   * - ``endpoints``
     - an unconstrained endpoint, unless every start point behind it is a
       reset pin
     - 40,514 endpoints, the 2 reset synchroniser inputs excused
   * - ``macros``
     - an SRAM that is loose, outside the core, off grid, overlapping or out
       of its planned order
     - 12 SRAMs
   * - ``supply``
     - a supply pin off VDD or VSS or on the wrong one, or either grid not
       connected
     - 131,550 pins, the 701 port buffers' among them

The placed block passes on every item:

.. code-block:: text

   PASS constraint_names: every name and pattern in flow_low_power.sdc matches
   PASS endpoints: 40514 endpoints constrained, 2 reset synchroniser input(s) bounded by their exception
   PASS macros: 12 SRAMs fixed, inside the core, on grid, apart, in their planned order
   PASS supply: 131550 supply pins on VDD and VSS, both grids connected
   Placed gate passed.

Bad inputs
----------

``make lp-pnr-gate-damaged`` writes two bad copies under
``build/low_power/gate_damaged`` and runs the gate on each:

- ``hierarchical_latency.sdc`` is the placement constraints with one more
  line, ``set_clock_latency 29 [get_pins
  {g_slice*/u_data_slice/g_group*/u_bank/u_sram/clk}]``. This is the data
  bank latency written with the RTL's hierarchy separators. The placed
  netlist is flat and keeps the dots in its instance names, so the pattern
  matches no pin, and the timer alone would only warn.
- ``loose_supply.def`` is the placed DEF with the VSS pin of
  ``port_buffer_reg_clk`` (the port rule's clock buffer,
  BUFx4f_ASAP7_75t_L) taken off VSS. The flow writes ``( * VSS )``, which
  would connect the pin again on reading, so
  ``eco/low_power/supply_damage.tcl`` writes the VSS net with each of its
  65,774 remaining pins named.

The gate's logs of the two runs:

.. code-block:: text

   hierarchical_latency.log
   FAIL constraint_names: 1 problem(s)
     get_pins g_slice*/u_data_slice/g_group*/u_bank/u_sram/clk
   PASS endpoints: 40514 endpoints constrained, 2 reset synchroniser input(s) bounded by their exception
   PASS macros: 12 SRAMs fixed, inside the core, on grid, apart, in their planned order
   PASS supply: 131550 supply pins on VDD and VSS, both grids connected
   [ERROR FLW-0972] Placed gate: 1 check(s) failed.

   loose_supply.log
   PASS constraint_names: every name and pattern in flow_low_power.sdc matches
   PASS endpoints: 40514 endpoints constrained, 2 reset synchroniser input(s) bounded by their exception
   PASS macros: 12 SRAMs fixed, inside the core, on grid, apart, in their planned order
   FAIL supply: 1 problem(s)
     port_buffer_reg_clk/VSS is unconnected
   [ERROR FLW-0972] Placed gate: 1 check(s) failed.

and the target's own verdicts:

.. code-block:: text

   lp-pnr-gate-damaged: hierarchical_latency failed constraint_names alone, on "get_pins g_slice*/u_data_slice/g_group*/u_bank/u_sram/clk"
   lp-pnr-gate-damaged: loose_supply failed supply alone, on "port_buffer_reg_clk/VSS is unconnected"
   lp-pnr-gate-damaged: PASS (both planted faults caught, each alone)

.. list-table::
   :header-rows: 1

   * - input
     - items failed
     - gate exit
   * - placed block, placement constraints
     - none
     - 0
   * - latency pattern with hierarchy separators
     - ``constraint_names``
     - 2
   * - port buffer's VSS pin off its net
     - ``supply``
     - 2

The target passes only when each run exits non-zero with all four verdicts
printed, its own item as the one that failed, exactly one problem and the
planted line. We checked that it can fail too. With the extra latency written
as the tag pattern (``u_tag_path.g_way*.u_bank.u_sram/clk``), which matches,
the first run passed the gate and the target stopped with ``FAIL (run
hierarchical_latency, exit 0, 4 verdicts, items failed: none)``. A DEF that
cannot be read stops the gate with FLW-0971.

The grid check did not see the loose pin. ``check_power_grid`` on VSS still
passed, because every grid shape stayed connected, and only the pin listing
caught it. Note also that on the flow's own DEF the supply item can fail only
for a cell whose supply pins are named other than VDD and VSS, since the
wildcards connect every such pin on reading. The connections held in
``3_place.odb`` are not what the gate reads.

Run times
---------

All runs were on the flow at ``63dd4c4``, which the gate's commits leave
unchanged, with THREADS=3 and PNR_THREADS=4. The gate runs on one thread.

.. list-table::
   :header-rows: 1

   * - command
     - wall time
   * - ``make lp-pnr-place`` in an empty build folder, from synthesis
     - 86 s
   * - ``make lp-pnr-gate``
     - 74 s
   * - ``make lp-pnr-ci``, every stage kept
     - 124 s
   * - ``make lp-pnr-gate-damaged``
     - 178 s

What went unchecked
-------------------

No unconstrained register endpoint was planted, as on 1.0. The macros item
was not planted again on 1.3. It is the 1.0 code on the same floorplan
scripts, and it failed on a moved tag bank in the 1.0 record. Names given to
commands directly, without a finder, are still not watched. The whole ``make
ci`` was not run, only ``lp-pnr-ci``, which passed with the gate and then the
layout check's ten items on the placed DEF.
