RTL of release 1.3: clock gates on the macros and the rarely loaded flops
=========================================================================

The 1.3 RTL is the 1.2 RTL with two patches, ``eco/low_power/macro_gates.patch``
and ``eco/low_power/cell_gates.patch``, which ``make lp-src`` applies with no
fuzz to a copy of the way-disable sources in ``build/low_power/src``. The
reasons come from the baseline (run record Power baseline of release 1.2.1).

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - reason in the baseline
   * - a gate (``ICGx8DC_ASAP7_75t_R``) beside each of the twelve macros, its
       enable from P1, P3 and P4 flops, both data groups in a walk's P3
     - 29.90 mW of macro clock energy charged on every edge, while the tags
       are enabled in 59 to 64% of the cycles and the data macros in 41% and 4%
   * - a gate per eight sets of the valid, dirty and LRU rows
     - 1,408 ungated flops, 1.42 mW, changed 0.1 to 0.7 times per 1,000 cycles
   * - a gate per translation entry's count, open on a step or during a drain
     - 300 ungated flops, 0.32 mW, 0.4 changes per 1,000 cycles
   * - the event counters' upper 28 bits behind a gate on the low nibble's
       carry
     - 288 ungated flops, 0.31 mW, 2.9 changes per 1,000 cycles
   * - one gate on the walk's tag words, open for a walk op in P2
     - 180 ungated flops, 0.19 mW, 3.2 changes per 1,000 cycles

The copy synthesises to 51,894 cells with 12,571 registers and 126 clock
gates (58 before). The wide buses were left alone. The largest of them,
``dev_rsp_data``, is already behind the response gate, and it must load zeros
for a response without data, so holding it would change a port.

Bench and planted faults
------------------------

``make lp-bench`` runs the locked bench on the copy: all 14 runs pass. Each
planted fault was run against the same bench, built from a copy of the
sources with the fault applied, before it went into the sign-off level:

.. list-table::
   :header-rows: 1

   * - fault
     - runs that fail
     - first message
   * - ``merge_gate_closed``: data gates closed in a merge's second cycle
     - 14 of 14
     - load data differs from the model (bench run test=workload)
   * - ``walk_tag_gate_closed``: way 0 tag gate closed for a walk op in P1
     - 13 of 14, test=workload passes
     - load data differs from the model; an assertion in ``pipe_ctrl`` in
       test=shootdown and test=random

Access counts
-------------

``make lp-access-counts`` binds a counter into each SRAM wrapper and clock
gate of the copy and runs bench test=workload (4,963 core cycles). The tables
below are the output of ``scripts/access_counts.py`` on that run. The saved
clock energy is an estimate on the macro model's 1.345 pJ an edge.

.. list-table::
   :header-rows: 1

   * - SRAM wrapper
     - cycles
     - enabled
     - gate open
     - clock energy saved (mW, estimate)
   * - ``u_tag_path.g_way[0].u_bank``
     - 4963
     - 3180 (64.1%)
     - 3180 (64.1%)
     - 0.85
   * - ``u_tag_path.g_way[1].u_bank``
     - 4963
     - 3179 (64.1%)
     - 3179 (64.1%)
     - 0.85
   * - ``u_tag_path.g_way[2].u_bank``
     - 4963
     - 2999 (60.4%)
     - 2999 (60.4%)
     - 0.93
   * - ``u_tag_path.g_way[3].u_bank``
     - 4963
     - 2950 (59.4%)
     - 2950 (59.4%)
     - 0.95
   * - ``g_slice[0].u_data_slice.g_group[0].u_bank``
     - 4963
     - 2016 (40.6%)
     - 2277 (45.9%)
     - 1.27
   * - ``g_slice[0].u_data_slice.g_group[1].u_bank``
     - 4963
     - 194 (3.9%)
     - 636 (12.8%)
     - 2.05
   * - ``g_slice[1].u_data_slice.g_group[0].u_bank``
     - 4963
     - 2016 (40.6%)
     - 2277 (45.9%)
     - 1.27
   * - ``g_slice[1].u_data_slice.g_group[1].u_bank``
     - 4963
     - 194 (3.9%)
     - 636 (12.8%)
     - 2.05
   * - ``g_slice[2].u_data_slice.g_group[0].u_bank``
     - 4963
     - 2016 (40.6%)
     - 2277 (45.9%)
     - 1.27
   * - ``g_slice[2].u_data_slice.g_group[1].u_bank``
     - 4963
     - 194 (3.9%)
     - 636 (12.8%)
     - 2.05
   * - ``g_slice[3].u_data_slice.g_group[0].u_bank``
     - 4963
     - 2016 (40.6%)
     - 2277 (45.9%)
     - 1.27
   * - ``g_slice[3].u_data_slice.g_group[1].u_bank``
     - 4963
     - 194 (3.9%)
     - 636 (12.8%)
     - 2.05
   * - all twelve
     -
     -
     -
     - 16.88

.. list-table::
   :header-rows: 1

   * - clock gates
     - gates
     - open share of edges
   * - ``g_slice[*].u_data_slice.g_writeback[*].u_capture_gate``
     - 8
     - 3.0%
   * - ``g_slice[*].u_data_slice.u_overlay_gate``
     - 4
     - 7.4%
   * - ``u_csr_block.g_counter[*].u_high_gate``
     - 9
     - 2.5%
   * - ``u_dev_port.g_entry[*].u_entry_gate``
     - 4
     - 9.4%
   * - ``u_dev_port.u_response_gate``
     - 1
     - 37.6%
   * - ``u_drain_seq.u_word_gate``
     - 1
     - 14.9%
   * - ``u_host_tracker.g_entry[*].u_field_gate``
     - 8
     - 1.5%
   * - ``u_host_tracker.g_fill_buffer[*].u_fill_gate``
     - 2
     - 2.8%
   * - ``u_host_tracker.u_request_gate``
     - 1
     - 11.6%
   * - ``u_tag_path.g_state_group[*].u_state_gate``
     - 16
     - 10.5%
   * - ``u_xlat_table.g_entry[*].u_count_gate``
     - 30
     - 27.7%
   * - ``u_xlat_table.g_entry[*].u_key_gate``
     - 30
     - 0.0%

Function checks of the level
----------------------------

``signoff run signoff/guadiana_ioc_low_power.toml --only
lock,design,bench,coverage,mutants -j 4`` on commit ``bad640d`` with the
configuration as committed next:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 20 s
   PASS  coverage     3 of 3 items passed, 98 s
   PASS  bench        16 of 16 items passed, 98 s
   PASS  mutants      2 of 2 items passed, 417 s
   figures: bench_hit_lines_per_kcycle=1000 bench_load_hit_cycles=5 bench_drain_walk_cycles=128

The mutants check listed three survivors in its draw. Number 15 holds
``ce_in`` of one data macro at 1, so that macro reads whenever its gate is
open, and the extra reads are never used. Numbers 94 and 96 are in the host
tracker and unchanged by this release.
