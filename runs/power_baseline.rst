Power baseline of release 1.2.1
===============================

Release 1.3 is to lower the block's power on the bench's workload, so we
first took sign-off's power check on the unchanged layout and broke it down.
The layout is the way-disable level of release 1.2, which 1.2.1 ships
unchanged. A make run rebuilt it in the working tree of commit ``497b60d``
(three commits of records after tag ``v1.2.1``). Its DEF, GDS and both
netlists in ``build/way_disable/pnr/final`` matched
runs/handoff_manifest_1.2.tsv (DEF SHA-256 ``203b3a32...9d179277``). Every
figure below is from the run in ``build/power_base``.

Run
---

``signoff run signoff/guadiana_ioc_way_disable.toml --only power -j 4 --out
build/power_base`` took 8 min 18 s of wall time, 494 s of it in the check:

.. code-block:: text

   PASS  power        4 of 4 items passed, 494 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: the power of fakeram_256x128, fakeram7_128x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   figures: power_mw=79.212
   SIGNOFF PARTIAL guadiana_ioc_way_disable (not signed off): 1 passed; not run: lock, design, ...

The check annotated 100% of 283,241 pins from the bench run test=workload,
which ran ``core_clk`` at 1.142 ns for 5,718 ns (5,007 cycles). The total is
the 79.212 mW that the release run of 1.2 recorded.

Where the power goes
--------------------

.. list-table::
   :header-rows: 1

   * - part
     - power
     - share
   * - whole block
     - 79.21 mW
     - 100%
   * - SRAM macros, fixed figure of the specification (8 × 4.0 and 4 × 1.5 mW)
     - 38.00 mW
     - 48.0%
   * - SRAM macros, their Liberty
     - 29.90 mW
     - 37.7%
   * - standard cells (``power_mw - macro_power_mw``)
     - 11.31 mW
     - 14.3%

The standard-cell figure is **11.31 mW**. It is the baseline of the 1.3
standard-cell goal, which is therefore at most 10.18 mW (90%). The
specification planned with 20 mW of cells (Guadiana-IOC specification,
Layers and power), and the workload costs a little more than half of that.

The macros take 86% of the block. Their Liberty part is almost all internal
power of the ``clk`` pin. Both macro Liberty files charge 1.345 pJ on each
clock edge, whether ``ce_in`` is high or not, which is 2.36 mW per macro at
875 MHz, and both give 128.9 µW of leakage. A tag macro therefore costs the
same as a data macro in Liberty. This part follows clock edges at the macro
pins, not accesses, and the fixed part follows nothing. The enable table
below shows how few of those edges are accesses. The macros of data group 1
(ways 2 and 3) were enabled in 3.7% of the cycles, those of group 0 in
40.5%, and the tag macros in 57% to 61%, so most of the workload's lines
must sit in ways 0 and 1.

Of the 11.31 mW of standard cells, the flops take 4.57 mW and the clock tree
buffers 2.55 mW. The 3,096 flops on a free-running clock cost 3.21 mW, about
1.04 µW each, while the 9,475 flops behind the 58 clock gates cost 1.37 mW,
about 0.14 µW each. Nearly all of a free-running flop's power is its clock
pin. The 270 clock buffers ahead of the gates take 1.95 mW, and the 2,180
after them 0.60 mW. Repair buffers (1.41 mW), hold buffers (0.65 mW) and
port buffers (0.55 mW) come next, mostly as switching power of the nets they
drive. Leakage of the cells is 0.08 mW.

So clock gating of the free-running flops is what moves the cell figure. Six
groups hold 2,152 of those flops and 2.21 mW: ``u_tag_path.dirty_lines``,
``valid_lines`` and ``lru_bits``, ``u_xlat_table.entry_count``,
``u_csr_block.event_count`` and ``u_drain_seq.word_tag``. Each of their flops
changes less than four times per 1,000 cycles of the workload (0.1 for a
dirty bit, 0.3 for a valid bit, 0.7 for an LRU bit), yet it is clocked every
cycle. A gate per set, entry or counter would take away most of their clock
pin power and part of the free-running tree. The pipeline registers
(``u_pipe_ctrl.p1_line`` and the like) change in 3% to 27% of cycles per
flop and are small. The repair and hold buffers move with the layout, not
with the RTL.

How the tables were made
------------------------

The tables are printed by ``scripts/power_breakdown.py build/power_base``
from the run's ``report.json``, ``power/instances.tsv``, the netlist it
timed (``layout/final.v``) and its activity (``activity/activity.tcl``), and
the fixed macro figures come from ``signoff/guadiana_ioc.limits.toml``. The
script stops with an error unless the instances add up, within 0.5%, to the
report's internal, switching and leakage figures, to ``power_mw`` with the
fixed figures added, and to ``power_mw - macro_power_mw`` for the cells.

Synthesis is flat, so the flops, clock gates and macros carry their unit in
their names but 37,242 logic cells (``_NNNNN_`` and ``remapNNNNN``) and the
way-disable ECO cells do not. The script credits each of these to the
register, clock gate or macro input that it feeds through the fewest cells,
by majority where several are equally near. Logic that feeds only output
ports is credited to the registers that feed it. Clock tree buffers are the
buffers and inverters reached from ``core_clk`` and ``reg_clk``, and
scan-enable repeaters those reached from ``scan_en`` (596, as in
runs/scan_enable). Hold, repair (``rebuffer``, ``load_slew``), port
(``input``, ``output``) and port isolation (``port_buffer_``) buffers are
found by name. A flop is behind a clock gate when its clock pin traces back
through buffers to an ``ICG`` cell.

The activity figures are toggle counts and shares of time high over the
whole workload run, reset and the drain walk included. A Q change is a new
value, so a load of the same value is not counted, and a group's changes per
1,000 cycles are the sum over its flops, which is an upper bound on the
cycles in which the group changes. The ``ce_in`` cycles are the share of
time high times the 5,007 cycles, which gives whole cycles here because the
run has no cell delays. A cycle with ``we_in`` high is a write only where
``ce_in`` is high too, and the run's activity can't say where both were.

On a copy of the run with a damaged ``power/instances.tsv`` the script
failed both times, exit 1:

.. code-block:: text

   power-breakdown: FAIL (build/power_base_damaged/power/instances.tsv:112435: 2 fields, expected 6)
   power-breakdown: FAIL (build/power_base_damaged/power/instances.tsv:180173: not a number in ['3.4e-07.2', '0.0', '2.5746291210104744e-10', '1.0585445124888793e-6'])

The first copy was cut after 6,000,000 bytes, the second had one flop's
internal power changed to ``3.4e-07.2``. It also failed on a copy cut after
150,000 lines (instances add up to 6.0004 mW against 34.6966 mW of
internal power), on one flop's internal power raised by 1 mW with its total
to match, on a copy without the ``leakage_w`` column and on a missing file.
The intact copy gave the same tables.

Not run or not known
--------------------

Only the power check ran, so this is no sign-off and the drop check was not
repeated. The macro power is Liberty's and the specification's figure, not a
measurement, and glitch power is left out, as the notes say. The crediting
of unnamed logic to units and register groups is a rule of ours and moves
a few cells between neighbouring groups. The 0.14 µW of a gated flop does
not include the buffers after its gate.

Breakdown
---------

Generated by ``scripts/power_breakdown.py build/power_base`` from the run
above. Powers are in mW, and shares of standard-cell power are of 11.311 mW.

.. list-table:: Power by group (report figures)
   :header-rows: 1

   * - group
     - power (mW)
     - share
   * - clock
     - 2.576
     - 3.3%
   * - sequential
     - 4.575
     - 5.8%
   * - combinational
     - 4.160
     - 5.3%
   * - macro
     - 67.902
     - 85.7%
   * - total
     - 79.212
     - 100.0%

.. list-table:: Power by kind (report figures and fixed macro power)
   :header-rows: 1

   * - kind
     - power (mW)
     - share
   * - internal
     - 34.697
     - 43.8%
   * - switching
     - 4.889
     - 6.2%
   * - leakage
     - 1.626
     - 2.1%
   * - fixed macro power ([power] macro_mw)
     - 38.000
     - 48.0%
   * - total
     - 79.212
     - 100.0%

.. list-table:: Macro power, Liberty and fixed figure
   :header-rows: 1

   * - instance
     - macro
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - Liberty (mW)
     - fixed (mW)
     - total (mW)
     - fixed share
   * - ``g_slice[0].u_data_slice.g_group[0].u_bank.u_sram``
     - fakeram_256x128
     - 2.361
     - 0.006
     - 0.129
     - 2.496
     - 4.000
     - 6.496
     - 61.6%
   * - ``g_slice[0].u_data_slice.g_group[1].u_bank.u_sram``
     - fakeram_256x128
     - 2.359
     - 0.001
     - 0.129
     - 2.489
     - 4.000
     - 6.489
     - 61.6%
   * - ``g_slice[1].u_data_slice.g_group[0].u_bank.u_sram``
     - fakeram_256x128
     - 2.361
     - 0.007
     - 0.129
     - 2.497
     - 4.000
     - 6.497
     - 61.6%
   * - ``g_slice[1].u_data_slice.g_group[1].u_bank.u_sram``
     - fakeram_256x128
     - 2.359
     - 0.001
     - 0.129
     - 2.489
     - 4.000
     - 6.489
     - 61.6%
   * - ``g_slice[2].u_data_slice.g_group[0].u_bank.u_sram``
     - fakeram_256x128
     - 2.361
     - 0.010
     - 0.129
     - 2.500
     - 4.000
     - 6.500
     - 61.5%
   * - ``g_slice[2].u_data_slice.g_group[1].u_bank.u_sram``
     - fakeram_256x128
     - 2.359
     - 0.001
     - 0.129
     - 2.489
     - 4.000
     - 6.489
     - 61.6%
   * - ``g_slice[3].u_data_slice.g_group[0].u_bank.u_sram``
     - fakeram_256x128
     - 2.361
     - 0.006
     - 0.129
     - 2.495
     - 4.000
     - 6.495
     - 61.6%
   * - ``g_slice[3].u_data_slice.g_group[1].u_bank.u_sram``
     - fakeram_256x128
     - 2.359
     - 0.001
     - 0.129
     - 2.489
     - 4.000
     - 6.489
     - 61.6%
   * - ``u_tag_path.g_way[0].u_bank.u_sram``
     - fakeram7_128x64
     - 2.360
     - 0.001
     - 0.129
     - 2.490
     - 1.500
     - 3.990
     - 37.6%
   * - ``u_tag_path.g_way[1].u_bank.u_sram``
     - fakeram7_128x64
     - 2.359
     - 0.001
     - 0.129
     - 2.490
     - 1.500
     - 3.990
     - 37.6%
   * - ``u_tag_path.g_way[2].u_bank.u_sram``
     - fakeram7_128x64
     - 2.358
     - 0.003
     - 0.129
     - 2.490
     - 1.500
     - 3.990
     - 37.6%
   * - ``u_tag_path.g_way[3].u_bank.u_sram``
     - fakeram7_128x64
     - 2.358
     - 0.001
     - 0.129
     - 2.488
     - 1.500
     - 3.988
     - 37.6%
   * - total
     - 
     - 28.317
     - 0.037
     - 1.547
     - 29.902
     - 38.000
     - 67.902
     - 56.0%

.. list-table:: Macro enables over the workload (5,007 core_clk cycles)
   :header-rows: 1

   * - instance
     - ce_in high (cycles)
     - ce_in high
     - ce_in toggles
     - we_in high (cycles)
   * - ``g_slice[0].u_data_slice.g_group[0].u_bank.u_sram``
     - 2,026
     - 40.5%
     - 1,098
     - 1,074
   * - ``g_slice[0].u_data_slice.g_group[1].u_bank.u_sram``
     - 183
     - 3.7%
     - 322
     - 1,074
   * - ``g_slice[1].u_data_slice.g_group[0].u_bank.u_sram``
     - 2,026
     - 40.5%
     - 1,098
     - 1,074
   * - ``g_slice[1].u_data_slice.g_group[1].u_bank.u_sram``
     - 183
     - 3.7%
     - 322
     - 1,074
   * - ``g_slice[2].u_data_slice.g_group[0].u_bank.u_sram``
     - 2,026
     - 40.5%
     - 1,098
     - 1,074
   * - ``g_slice[2].u_data_slice.g_group[1].u_bank.u_sram``
     - 183
     - 3.7%
     - 322
     - 1,074
   * - ``g_slice[3].u_data_slice.g_group[0].u_bank.u_sram``
     - 2,026
     - 40.5%
     - 1,098
     - 1,074
   * - ``g_slice[3].u_data_slice.g_group[1].u_bank.u_sram``
     - 183
     - 3.7%
     - 322
     - 1,074
   * - ``u_tag_path.g_way[0].u_bank.u_sram``
     - 3,064
     - 61.2%
     - 1,506
     - 257
   * - ``u_tag_path.g_way[1].u_bank.u_sram``
     - 3,069
     - 61.3%
     - 1,262
     - 262
   * - ``u_tag_path.g_way[2].u_bank.u_sram``
     - 2,879
     - 57.5%
     - 1,218
     - 72
   * - ``u_tag_path.g_way[3].u_bank.u_sram``
     - 2,836
     - 56.6%
     - 1,256
     - 29

.. list-table:: Standard-cell power by unit
   :header-rows: 1

   * - unit or cells
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
     - share
   * - clock tree buffers
     - 2,450
     - 0.823
     - 1.727
     - 0.005
     - 2.554
     - 22.6%
   * - u_tag_path
     - 10,375
     - 1.562
     - 0.094
     - 0.008
     - 1.664
     - 14.7%
   * - repair buffers
     - 7,521
     - 0.181
     - 1.213
     - 0.019
     - 1.414
     - 12.5%
   * - u_dev_port
     - 5,513
     - 0.829
     - 0.230
     - 0.002
     - 1.061
     - 9.4%
   * - hold buffers
     - 7,509
     - 0.383
     - 0.270
     - 0.001
     - 0.654
     - 5.8%
   * - port buffers
     - 2,419
     - 0.099
     - 0.446
     - 0.001
     - 0.546
     - 4.8%
   * - u_host_tracker
     - 8,769
     - 0.387
     - 0.146
     - 0.008
     - 0.541
     - 4.8%
   * - u_xlat_table
     - 11,504
     - 0.421
     - 0.009
     - 0.009
     - 0.439
     - 3.9%
   * - u_pipe_ctrl
     - 2,876
     - 0.347
     - 0.081
     - 0.007
     - 0.435
     - 3.8%
   * - u_drain_seq
     - 1,909
     - 0.397
     - 0.009
     - 0.003
     - 0.409
     - 3.6%
   * - u_csr_block
     - 1,897
     - 0.375
     - 0.006
     - 0.002
     - 0.383
     - 3.4%
   * - g_slice[1].u_data_slice
     - 1,561
     - 0.122
     - 0.148
     - 0.000
     - 0.270
     - 2.4%
   * - g_slice[0].u_data_slice
     - 2,063
     - 0.125
     - 0.144
     - 0.001
     - 0.270
     - 2.4%
   * - g_slice[2].u_data_slice
     - 1,552
     - 0.122
     - 0.141
     - 0.000
     - 0.263
     - 2.3%
   * - g_slice[3].u_data_slice
     - 1,554
     - 0.122
     - 0.137
     - 0.000
     - 0.259
     - 2.3%
   * - port isolation buffers
     - 683
     - 0.029
     - 0.050
     - 0.001
     - 0.080
     - 0.7%
   * - u_csr_port
     - 346
     - 0.053
     - 0.000
     - 0.000
     - 0.053
     - 0.5%
   * - scan-enable repeaters
     - 596
     - 0.000
     - 0.000
     - 0.011
     - 0.011
     - 0.1%
   * - u_core_reset_sync
     - 4
     - 0.002
     - 0.000
     - 0.000
     - 0.002
     - 0.0%
   * - u_reg_reset_sync
     - 4
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - tie, tap, fill and decap cells
     - 111,908
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%
   * - total
     - 183,013
     - 6.379
     - 4.852
     - 0.080
     - 11.311
     - 100.0%

.. list-table:: Standard-cell power by cell kind
   :header-rows: 1

   * - cell kind
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
     - share
   * - flip-flops
     - 12,571
     - 4.363
     - 0.206
     - 0.005
     - 4.575
     - 40.4%
   * - other buffers and inverters
     - 28,748
     - 0.717
     - 2.182
     - 0.038
     - 2.937
     - 26.0%
   * - clock buffers and inverters
     - 2,450
     - 0.823
     - 1.727
     - 0.005
     - 2.554
     - 22.6%
   * - combinational
     - 27,278
     - 0.456
     - 0.736
     - 0.031
     - 1.223
     - 10.8%
   * - clock gates
     - 58
     - 0.020
     - 0.002
     - 0.000
     - 0.022
     - 0.2%
   * - tie, tap, fill and decap cells
     - 111,908
     - 0.000
     - 0.000
     - 0.000
     - 0.000
     - 0.0%

.. list-table:: Largest register groups (25 of 198)
   :header-rows: 1

   * - register group
     - flops
     - gated flops
     - flops (mW)
     - logic cells
     - logic (mW)
     - total (mW)
     - share
   * - ``u_tag_path.valid_lines``
     - 512
     - 0
     - 0.515
     - 2,641
     - 0.021
     - 0.536
     - 4.7%
   * - ``u_tag_path.dirty_lines``
     - 512
     - 0
     - 0.516
     - 1,778
     - 0.014
     - 0.531
     - 4.7%
   * - ``u_dev_port.dev_rsp_data``
     - 512
     - 512
     - 0.371
     - 1,029
     - 0.077
     - 0.448
     - 4.0%
   * - ``g_slice[*].u_data_slice.g_writeback[*].buffer_data``
     - 1,024
     - 1,024
     - 0.151
     - 512
     - 0.286
     - 0.438
     - 3.9%
   * - ``u_dev_port.g_entry[*].data_q``
     - 2,048
     - 2,048
     - 0.398
     - 0
     - 0.000
     - 0.398
     - 3.5%
   * - ``u_tag_path.lru_bits``
     - 384
     - 0
     - 0.386
     - 1,361
     - 0.006
     - 0.392
     - 3.5%
   * - ``g_slice[*].u_data_slice.overlay_data``
     - 512
     - 512
     - 0.102
     - 2,646
     - 0.259
     - 0.360
     - 3.2%
   * - ``u_xlat_table.entry_count``
     - 300
     - 0
     - 0.317
     - 1,362
     - 0.004
     - 0.322
     - 2.8%
   * - ``u_csr_block.event_count``
     - 288
     - 0
     - 0.305
     - 1,113
     - 0.006
     - 0.311
     - 2.7%
   * - ``u_drain_seq.word_tag``
     - 156
     - 0
     - 0.166
     - 478
     - 0.004
     - 0.170
     - 1.5%
   * - ``u_host_tracker.host_req_data``
     - 512
     - 512
     - 0.102
     - 519
     - 0.014
     - 0.116
     - 1.0%
   * - ``u_host_tracker.g_fill_buffer[*].data_q``
     - 1,024
     - 1,024
     - 0.078
     - 0
     - 0.000
     - 0.078
     - 0.7%
   * - ``u_pipe_ctrl.p3_codeword``
     - 53
     - 0
     - 0.060
     - 388
     - 0.009
     - 0.069
     - 0.6%
   * - ``u_pipe_ctrl.p1_line``
     - 46
     - 0
     - 0.054
     - 462
     - 0.013
     - 0.066
     - 0.6%
   * - ``g_slice[*].u_data_slice.overlay_take``
     - 64
     - 64
     - 0.012
     - 441
     - 0.054
     - 0.066
     - 0.6%
   * - ``u_host_tracker.g_entry[*].mask_q``
     - 512
     - 512
     - 0.008
     - 1,406
     - 0.055
     - 0.063
     - 0.6%
   * - ``u_dev_port.g_entry[*].mask_q``
     - 256
     - 256
     - 0.061
     - 0
     - 0.000
     - 0.061
     - 0.5%
   * - ``u_tag_path.correction_payload``
     - 46
     - 0
     - 0.049
     - 1,394
     - 0.012
     - 0.060
     - 0.5%
   * - ``u_pipe_ctrl.p2_line``
     - 46
     - 0
     - 0.058
     - 40
     - 0.001
     - 0.059
     - 0.5%
   * - ``u_tag_path.view_lru``
     - 3
     - 0
     - 0.005
     - 617
     - 0.051
     - 0.055
     - 0.5%
   * - ``u_host_tracker.entry_state``
     - 32
     - 0
     - 0.036
     - 487
     - 0.018
     - 0.054
     - 0.5%
   * - ``u_drain_seq.range_vpn``
     - 45
     - 0
     - 0.052
     - 80
     - 0.000
     - 0.052
     - 0.5%
   * - ``u_drain_seq.range_page_mask``
     - 45
     - 0
     - 0.049
     - 123
     - 0.000
     - 0.049
     - 0.4%
   * - ``u_host_tracker.snoop_in_addr``
     - 46
     - 0
     - 0.049
     - 72
     - 0.000
     - 0.049
     - 0.4%
   * - ``u_host_tracker.g_entry[*].addr_q``
     - 368
     - 368
     - 0.007
     - 1,214
     - 0.028
     - 0.035
     - 0.3%

.. list-table:: Register group activity over the workload (5,007 core_clk cycles)
   :header-rows: 1

   * - register group
     - clock edges per flop and cycle
     - D changes per flop and kcycle
     - Q changes per flop and kcycle
     - Q changes of the group per kcycle
     - flops that changed
   * - ``u_tag_path.valid_lines``
     - 1.000
     - 0.3
     - 0.3
     - 132.6
     - 64.8%
   * - ``u_tag_path.dirty_lines``
     - 1.000
     - 0.1
     - 0.1
     - 60.1
     - 58.0%
   * - ``u_dev_port.dev_rsp_data``
     - 0.373
     - 172.3
     - 143.1
     - 73277.0
     - 100.0%
   * - ``g_slice[*].u_data_slice.g_writeback[*].buffer_data``
     - 0.030
     - 214.7
     - 15.0
     - 15342.7
     - 100.0%
   * - ``u_dev_port.g_entry[*].data_q``
     - 0.093
     - 123.4
     - 30.4
     - 62207.5
     - 100.0%
   * - ``u_tag_path.lru_bits``
     - 1.000
     - 0.7
     - 0.7
     - 263.6
     - 81.0%
   * - ``g_slice[*].u_data_slice.overlay_data``
     - 0.072
     - 174.7
     - 36.2
     - 18528.2
     - 100.0%
   * - ``u_xlat_table.entry_count``
     - 1.000
     - 0.4
     - 0.4
     - 132.6
     - 3.0%
   * - ``u_csr_block.event_count``
     - 1.000
     - 2.9
     - 2.9
     - 847.6
     - 10.1%
   * - ``u_drain_seq.word_tag``
     - 1.000
     - 3.2
     - 3.2
     - 503.1
     - 17.9%
   * - ``u_host_tracker.host_req_data``
     - 0.116
     - 44.3
     - 30.5
     - 15609.9
     - 100.0%
   * - ``u_host_tracker.g_fill_buffer[*].data_q``
     - 0.028
     - 57.8
     - 14.0
     - 14328.9
     - 100.0%
   * - ``u_pipe_ctrl.p3_codeword``
     - 1.000
     - 33.9
     - 33.9
     - 1795.5
     - 28.3%
   * - ``u_pipe_ctrl.p1_line``
     - 1.000
     - 51.0
     - 51.0
     - 2347.7
     - 32.6%
   * - ``g_slice[*].u_data_slice.overlay_take``
     - 0.072
     - 254.3
     - 8.2
     - 524.5
     - 100.0%
   * - ``u_host_tracker.g_entry[*].mask_q``
     - 0.014
     - 0.0
     - 0.0
     - 0.0
     - 0.0%
   * - ``u_dev_port.g_entry[*].mask_q``
     - 0.093
     - 163.1
     - 39.2
     - 10028.7
     - 100.0%
   * - ``u_tag_path.correction_payload``
     - 1.000
     - 0.0
     - 0.0
     - 0.6
     - 4.3%
   * - ``u_pipe_ctrl.p2_line``
     - 1.000
     - 51.0
     - 51.0
     - 2347.7
     - 32.6%
   * - ``u_tag_path.view_lru``
     - 1.000
     - 236.5
     - 236.5
     - 709.4
     - 100.0%
   * - ``u_host_tracker.entry_state``
     - 1.000
     - 36.2
     - 36.2
     - 1158.4
     - 100.0%
   * - ``u_drain_seq.range_vpn``
     - 1.000
     - 0.0
     - 0.0
     - 0.0
     - 0.0%
   * - ``u_drain_seq.range_page_mask``
     - 1.000
     - 0.0
     - 0.0
     - 0.0
     - 0.0%
   * - ``u_host_tracker.snoop_in_addr``
     - 1.000
     - 0.0
     - 0.0
     - 0.0
     - 0.0%
   * - ``u_host_tracker.g_entry[*].addr_q``
     - 0.014
     - 1.2
     - 1.2
     - 431.8
     - 32.6%

.. list-table:: Free-running register groups (2,735 of 3,096 flops, 25 of 168 groups)
   :header-rows: 1

   * - register group
     - flops
     - flops (mW)
     - Q changes per flop and kcycle
     - Q changes of the group per kcycle
     - flops that changed
   * - ``u_tag_path.dirty_lines``
     - 512
     - 0.516
     - 0.1
     - 60.1
     - 58.0%
   * - ``u_tag_path.valid_lines``
     - 512
     - 0.515
     - 0.3
     - 132.6
     - 64.8%
   * - ``u_tag_path.lru_bits``
     - 384
     - 0.386
     - 0.7
     - 263.6
     - 81.0%
   * - ``u_xlat_table.entry_count``
     - 300
     - 0.317
     - 0.4
     - 132.6
     - 3.0%
   * - ``u_csr_block.event_count``
     - 288
     - 0.305
     - 2.9
     - 847.6
     - 10.1%
   * - ``u_drain_seq.word_tag``
     - 156
     - 0.166
     - 3.2
     - 503.1
     - 17.9%
   * - ``u_pipe_ctrl.p3_codeword``
     - 53
     - 0.060
     - 33.9
     - 1795.5
     - 28.3%
   * - ``u_pipe_ctrl.p2_line``
     - 46
     - 0.058
     - 51.0
     - 2347.7
     - 32.6%
   * - ``u_pipe_ctrl.p1_line``
     - 46
     - 0.054
     - 51.0
     - 2347.7
     - 32.6%
   * - ``u_drain_seq.range_vpn``
     - 45
     - 0.052
     - 0.0
     - 0.0
     - 0.0%
   * - ``u_drain_seq.range_page_mask``
     - 45
     - 0.049
     - 0.0
     - 0.0
     - 0.0%
   * - ``u_host_tracker.snoop_in_addr``
     - 46
     - 0.049
     - 0.0
     - 0.0
     - 0.0%
   * - ``u_tag_path.correction_payload``
     - 46
     - 0.049
     - 0.0
     - 0.6
     - 4.3%
   * - ``u_host_tracker.entry_state``
     - 32
     - 0.036
     - 36.2
     - 1158.4
     - 100.0%
   * - ``u_csr_block.access_read_data``
     - 32
     - 0.034
     - 0.1
     - 4.4
     - 28.1%
   * - ``u_csr_port.read_data_hold``
     - 32
     - 0.034
     - 0.1
     - 4.4
     - 28.1%
   * - ``u_xlat_table.range_entries``
     - 30
     - 0.032
     - 0.0
     - 0.0
     - 0.0%
   * - ``u_xlat_table.entry_valid``
     - 30
     - 0.032
     - 0.0
     - 0.4
     - 3.3%
   * - ``u_drain_seq.match_entries``
     - 30
     - 0.032
     - 0.2
     - 6.0
     - 100.0%
   * - ``u_drain_seq.range_pasid``
     - 20
     - 0.023
     - 0.0
     - 0.0
     - 0.0%
   * - ``u_drain_seq.word_pointer``
     - 20
     - 0.021
     - 0.0
     - 0.0
     - 0.0%
   * - ``u_pipe_ctrl.p3_set``
     - 7
     - 0.013
     - 274.4
     - 1920.9
     - 100.0%
   * - ``u_pipe_ctrl.p3_id``
     - 8
     - 0.010
     - 116.0
     - 927.9
     - 100.0%
   * - ``u_pipe_ctrl.p4_set``
     - 7
     - 0.010
     - 274.4
     - 1920.9
     - 100.0%
   * - ``u_drain_seq.counter``
     - 8
     - 0.009
     - 65.6
     - 525.1
     - 100.0%

.. list-table:: Clock-gated and free-running flops
   :header-rows: 1

   * - flops or cells
     - cells
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
     - share
   * - flops on a free-running clock
     - 3,096
     - 3.177
     - 0.029
     - 0.002
     - 3.209
     - 28.4%
   * - clock buffers ahead of the gates
     - 270
     - 0.625
     - 1.329
     - 0.000
     - 1.954
     - 17.3%
   * - flops behind a clock gate
     - 9,475
     - 1.186
     - 0.176
     - 0.003
     - 1.366
     - 12.1%
   * - clock buffers after a gate
     - 2,180
     - 0.198
     - 0.398
     - 0.005
     - 0.600
     - 5.3%
   * - clock gates
     - 58
     - 0.020
     - 0.002
     - 0.000
     - 0.022
     - 0.2%

.. list-table:: Clock gates
   :header-rows: 1

   * - gate group
     - gates
     - flops behind them
     - clock on (cycles)
     - flops (mW)
   * - ``g_slice[*].u_data_slice.g_writeback[*].u_capture_gate.u_icg``
     - 8
     - 1,024
     - 3.0%
     - 0.151
   * - ``g_slice[*].u_data_slice.u_overlay_gate.u_icg``
     - 4
     - 576
     - 7.2%
     - 0.114
   * - ``u_dev_port.g_entry[*].u_entry_gate.u_icg``
     - 4
     - 2,796
     - 9.3%
     - 0.516
   * - ``u_dev_port.u_response_gate.u_icg``
     - 1
     - 522
     - 37.3%
     - 0.377
   * - ``u_host_tracker.g_entry[*].u_field_gate.u_icg``
     - 8
     - 1,016
     - 1.4%
     - 0.017
   * - ``u_host_tracker.g_fill_buffer[*].u_fill_gate.u_icg``
     - 2
     - 1,024
     - 2.8%
     - 0.078
   * - ``u_host_tracker.u_request_gate.u_icg``
     - 1
     - 567
     - 11.6%
     - 0.111
   * - ``u_xlat_table.g_entry[*].u_key_gate.u_icg``
     - 30
     - 1,950
     - 0.0%
     - 0.001
