Release 1.3 layout flow
=======================

Release 1.3 is a new layout of the 1.2 function with lower power. Each of
the twelve SRAM macros is clocked through a clock gate of its own
(``ICGx8DC_ASAP7_75t_R``), and more register groups are clock gated. The
block replaces 1.2 in the chip without a change at the top, so its outline,
pins, pin order, macro places, grid, M7 reservation, modes, clocks and
limits are those of 1.2.

The flow is the 1.0 flow with a few hooks changed. ``eco/low_power/config.mk``
includes ``flow/config.mk`` and overrides only the settings in the table
below, and ``eco/low_power/pnr.mk`` runs the stages through ``flow/stage.sh``
into ``build/low_power/pnr``, one database per stage, with the 1.0 scripts
that a stage reads among its inputs. The 1.0 flow's files were not changed,
and the 1.0, 1.1 and 1.2 layout files in the build folder still match their
manifests.

Every figure below is from one run in the working tree over ``497b60d``, unless it names the second run:
``make lp-pnr-views THREADS=3 PNR_THREADS=6``, then ``make lp-pnr-check``,
``make lp-pnr-check-damaged``, ``make lp-pnr-margins`` and ``make
lp-pnr-pictures``, unless a row names an earlier run. The netlist is that of
``make lp-synth`` on the 1.3 RTL with both patches in ``eco/low_power`` (the
macro gates and the register gates): 51,894 cells, 12,571 of them registers,
with 12 ``ICGx8DC_ASAP7_75t_R`` beside the SRAMs and 114
``ICGx1_ASAP7_75t_R`` (sha256 ``8a789637efd3``). The routed DEF has sha256
``862f675b35ae``. After the comments of the hooks and the SDC were edited, a
second run of ``make lp-pnr-eco`` into an empty folder
(``LP_PNR_DIR=build/low_power/pnr/repeat``) wrote the same DEF, netlists and
GDS.
The SRAM arrivals and the pin-net capacitances of the routed block were read
in a timing session of our own on the ECO database and the router's
extraction with the SS libraries, since no make target writes them.

Settings
--------

Every other setting, among them the floorplan, macro placement, grid, M7
reservation, scan (17 chains by ``SCAN_DOMAINS``), density, margins and the
tree and routing settings, is that of 1.0.

.. list-table::
   :header-rows: 1

   * - setting
     - 1.0
     - 1.3
     - reason
   * - ``PNR_NETLIST``
     - ``build/synth``
     - ``build/low_power/synth``
     - the 1.3 RTL
   * - ``SDC_FILE``, ``CLOCK_SDC``
     - ``constraints/flow.sdc``
     - ``constraints/flow_low_power.sdc``, which reads ``flow.sdc`` and
       gives the SRAM clock pins a latency until the tree is built
     - placement times ideal clocks and would not see the gate delay
   * - ``PRE_IO_PLACEMENT_TCL``
     - ``pins.tcl``
     - ``eco/low_power/pins.tcl``: the 1.0 script, then the pin list of the
       1.0 run (``RELEASED_PIN_PLACEMENT``)
     - the io placer places pins by the cells, so a new netlist would move
       them
   * - ``PRE_GLOBAL_PLACE_TCL``
     - none
     - ``eco/low_power/pin_status.tcl``
     - the list fixes the pins against the io placer, and they go back to
       PLACED as in the released DEF
   * - ``PRE_RESIZE_TCL``
     - none
     - ``eco/low_power/port_buffers.tcl``
     - the port isolation rule of 1.1, with its parameters from
       ``eco/eco.mk``
   * - ``POST_DETAIL_PLACE_TCL``
     - ``place_repair.tcl``
     - ``eco/low_power/place_repair.tcl``: the rule again on the legal
       placement, the 1.0 repair, then each port buffer checked within
       25 µm of its pin and fixed there
     - legalisation and the tree's hold repair moved cells away from pins
   * - ``CHECK_MACRO_CLOCK_DRIVERS``
     - unset
     - 1
     - the layout check's item for the macro clock gates
   * - ``PRE_CTS_TCL``
     - ``clock_setup.tcl``
     - ``eco/low_power/clock_setup.tcl``
     - the gates' clock pins leave ``core_clk`` in place of the SRAM pins
   * - ``POST_CTS_TCL``
     - ``clock_repair.tcl``
     - ``eco/low_power/clock_repair.tcl``: the ``core_clk`` root to its
       pin, the gates on their parent nets, the parent drivers resized,
       then the 1.0 hook
     - see Clock hook
   * - ``CTS_SETUP_MARGIN``
     - 50 ps
     - 55 ps
     - the repair after the tree stopped 0.7 ps short of the 50 ps
       checkpoint in the first run (see Results)
   * - ``WORK_HOME``
     - ``build/pnr``
     - ``build/low_power/pnr``
     - a build folder of its own

Clock hook
----------

Before the tree, ``clock_setup.tcl`` finds each SRAM's gate from its clock
pin, checks that the gate's ``GCLK`` net has that pin as its one load, and
takes the gate's ``CLK`` pin off ``core_clk``. The tree builder then sees
neither the gates nor the SRAMs. After the tree, ``clock_repair.tcl`` finds
the leaves as the 1.0 hook does (ungated, after an even number of
inverters), hangs each gate on the parent net of the leaf nearest its SRAM's
clock pin and puts it at that pin, where 1.0 put the SRAM's own leaf buffer.
The gate and its net to the SRAM are marked dont_touch, and the hook stops if
repair changed either. The 1.0 hook then runs with no SRAM pin left to hang.

.. code-block:: text

   [INFO FLW-1323] Took 12 macro clock gates off core_clk.
   [INFO FLW-1330] Root clkbuf_0_core_clk moved to the core_clk pin from 26.9 um away.
   [INFO FLW-1325] g_slice[3].u_data_slice.g_group[1].u_bank.u_sram gated by ICGx8DC_ASAP7_75t_R beside it, parent clknet_7_4__f_core_clk, 79.2 um from the nearest leaf (BUFx2_ASAP7_75t_L)
   [INFO FLW-1325] u_tag_path.g_way[0].u_bank.u_sram gated by ICGx8DC_ASAP7_75t_R beside it, parent clknet_leaf_39_core_clk, 40.2 um from the nearest leaf (BUFx2_ASAP7_75t_R)
   [INFO FLW-1328] clknet_7_4__f_core_clk driven by BUFx12f_ASAP7_75t_L in place of BUFx2_ASAP7_75t_R, its loads within 3.1 ps of the tree's arrival
   [INFO FLW-1328] clknet_6_4__f_core_clk driven by BUFx12f_ASAP7_75t_L in place of BUFx6f_ASAP7_75t_L, its loads within 11.8 ps of the tree's arrival

The gates' own delay into the SRAM pin is 52 to 60 ps at SS on the routed
block, close to the 53 ps that the placement constraints took from
Liberty.

Two changes were needed beyond the 1.0 hook. A gate's ``CLK`` pin takes
5.6 fF, against 0.5 fF for the leaf buffer that 1.0 hung there, and several
gates can share a parent net. In the first run, on the first RTL drop with
the macro gates only, a ``BUFx2_ASAP7_75t_L`` parent driver carried four
gates across 60 µm, and the registers on its other leaves arrived up to
110 ps late. The hook now resizes each parent net's driver to the clock
buffer that brings the net's own loads back nearest to the arrival that the
tree gave them. On the same netlist:

.. list-table::
   :header-rows: 1

   * - after the tree, SS
     - gates only
     - with the drivers resized
   * - register skew
     - 123.1 ps
     - 23.3 ps
   * - port registers, widest from the mean
     - 111.9 ps
     - 11.0 ps
   * - setup WNS
     - +53.4 ps
     - +53.3 ps

The second change is the ``core_clk`` root. The port rule keeps ``core_clk``
without a buffer because its pin drives the root right beside it, but in the
runs on the first drop the tree builder put the root 81.9 µm in, which would
have hung over 11 fF of wire on the pin. The hook moves the root to the pin
when it stands more than the rule's 25 µm away. The move sits above every
sink, so it changes no skew.

SRAM clock latency at placement
-------------------------------

The placement constraints give the SRAM clock pins 10 ps (tags) and 29 ps
(data) over the ideal registers, derived in the SDC from the 1.0 tree and
the SS Liberty. On the routed block the gated pins arrive as follows, at SS
and late, against the register mean of 365.6 ps:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - placement figure
     - routed, mean
     - routed, range
   * - tags
     - 10 ps
     - +18.0 ps
     - +11.2 to +23.5 ps
   * - data
     - 29 ps
     - +14.4 ps
     - −3.4 to +33.6 ps

So placement timed the tag read paths 8 ps optimistic on average. The worst
tag read path at placement (way 0 into ``u_dev_port.issued[0]``) had
+122.4 ps, well over the 80 ps margin, and the same class has +71.5 ps after
routing.

Port buffers
------------

The rule of 1.1 runs twice in the placement stage. Before design repair it
buffers every input whose pin net exceeds 3 fF on the placement estimate
(659 data inputs, and ``reg_clk`` with a ``BUFx4f_ASAP7_75t_L``), with the
buffer started at its pin. Legalisation can take a port's first cell off a
macro and away from the pin (``scan_en`` went from 1.8 to 5.3 fF in one
run), so the rule runs again on the legal placement and buffered
``dev_req_data[181]``. Every buffer, and the pin net of every input but
``core_clk``, is dont_touch. Without that, the setup repair changed pin nets
after the rule (``host_rsp_data[111]`` reached 13.7 fF in one run), and the
tree builder copied the ``reg_clk`` buffer and put a root of its own between
pin and buffer.

Each buffer is checked within 25 µm of its pin after the setup repair and
then fixed there. Before that, legalisation around the tree's hold repair
moved ``port_buffer_host_rsp_valid`` 39 µm from its pin, and the routed
block had 15 pin nets over 3 fF, up to 5.8 fF on that port. Fixing the
buffers cost the tree checkpoint 3.6 ps (+52.9 to +49.3 ps), on
``host_rsp_valid`` into the enable of
``u_host_tracker.g_fill_buffer[1].u_fill_gate``.

.. list-table::
   :header-rows: 1

   * - port isolation
     - 1.1 ECO
     - 1.3 flow
   * - buffers
     - 685
     - 661
   * - unbuffered inputs over 3 fF
     - 12, up to 4.66 fF (models)
     - 3, up to 3.42 fF (router's extraction)
   * - buffered pin nets over 3 fF
     - ``scan_en``, ``scan_in[0]`` (3.17, 3.09 fF)
     - ``scan_in[0]`` (3.02 fF)
   * - ``core_clk`` pin net
     - 3.04 fF
     - 2.42 fF
   * - ``reg_clk`` pin net
     - 1.23 fF
     - 1.22 fF

Results
-------

The first run missed the tree checkpoint by 0.7 ps, on the fill-buffer gate
enable above. The repair after the tree aims at its margin and legalisation
then gives a little back, so the second run gives that repair 55 ps to aim
at, with every other input unchanged. It was built into
``build/low_power/pnr_try`` from the same working tree, and its routed DEF
has sha256 ``69a5d35ea7fe``. The tables give both runs.

The pins section of the routed DEF, its die area and the SRAM places are
byte for byte those of the 1.2 DEF.

.. list-table::
   :header-rows: 1

   * - checkpoint
     - margin
     - 1.0 WNS
     - 1.3 WNS, first run
     - 1.3 WNS and hold, second run
     - 1.3 cell area, second run
     - result, second run
   * - after placement
     - 80 ps
     - +115.8 ps
     - +108.7 ps
     - +108.7 ps, −14.4 ps (ideal, not yet repaired)
     - 9,544 µm²
     - met
   * - after clock tree
     - 50 ps
     - +56.9 ps
     - +49.3 ps
     - +51.6 ps, +10.0 ps
     - 10,234 µm²
     - met
   * - after global route
     - 25 ps
     - +39.9 ps
     - +46.3 ps
     - +45.7 ps, +10.1 ps
     - 10,452 µm²
     - met
   * - after detailed route
     - 0 ps
     - +46.8 ps
     - +62.1 ps
     - +69.5 ps, +10.1 ps
     - 10,452 µm²
     - met

TNS is 0 at every checkpoint. The ECO round found nothing to repair.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.3
     - 1.2 (1.0 where marked)
   * - instances without fill
     - 78,372
     - 76,666
   * - standard cells (slvt-check)
     - 72,855
     - 71,149
   * - utilisation
     - 55.7%
     - 55.5%
   * - SLVT share
     - 11.1%
     - 5.2%
   * - global route
     - 161 gcell edges over the adjusted capacity by 166 tracks, all with
       free tracks, none short of tracks
     - 158 edges by 167 tracks (1.0)
   * - die at 90% usage or more, over 100%
     - 11.70%, 0.10%
     - 12.2%, 0.10% (1.0)
   * - detailed route
     - 0 violations, 0 antenna violations
     - 0 (1.0)
   * - ``core_clk`` tree at SS, routed
     - 2,692 cells in 10 levels, skew 47.9 ps, port registers within
       19.2 ps of the mean
     - 2,494 cells in 9 levels, 46.8 ps, 30.5 ps (1.0)

The worst paths on the global-route estimate run from input ports and tag
SRAMs into the enables of clock gates, which sit high in the tree:

.. code-block:: text

   host_rsp_valid -> u_host_tracker.g_fill_buffer[1].u_fill_gate.u_icg (gating)   +46.3 ps
   u_tag_path.g_way[0].u_bank.u_sram -> u_host_tracker.g_entry[2].u_field_gate.u_icg   +52.6 ps
   host_req_ready -> u_csr_block.g_counter[2].count_high[8]$_SDFFE_PP0P_/D       +54.4 ps

Global routing shows the picture of 1.0: the busiest gcells lie in the
channels of pairs 0 to 2, in the south band under pairs 1 and 2 and along
the north edge above the west band.

Layout check
------------

``make lp-pnr-check`` runs the floorplan check with the new item on the
tree's DEF and on the routed DEF. Both pass all ten items, the new one as
``12 SRAM clock pins, each the one load of its gate (12 ICGx8DC_ASAP7_75t_R),
gates on core_clk``. ``make lp-pnr-check-damaged`` clocks tag way 0's SRAM
from a ``BUFx5_ASAP7_75t_R`` leaf of its own on the gate's parent net, as in
1.0, and passes only when that item alone fails on that SRAM alone. It did,
on the tree's DEF and on the routed one:

.. code-block:: text

   FAIL macro_clock_drivers: 1 of 12 SRAM clock pins not on a gate of their own: u_tag_path.g_way[0].u_bank.u_sram driven by u_tag_path.g_way[0].u_bank.u_sram_clock_buffer (BUFx5_ASAP7_75t_R)
   lp-pnr-check-damaged: PASS (the check failed on u_tag_path.g_way[0].u_bank.u_sram alone, as planted)

The item runs only where ``CHECK_MACRO_CLOCK_DRIVERS`` is 1. The 1.0 and 1.2
DEFs still pass the nine items of ``make pnr-check``.

Sign-off, in part
-----------------

On the first run's layout, ``signoff run signoff/guadiana_ioc_low_power.toml --only
frozen,slack,clocks,electrical --out build/low_power/check_signoff`` on this
layout passed all four groups: frozen (pins, pin order and outline against
the 1.2 DEF), electrical, slack and clocks. The clocks group took 74 minutes
while another sign-off shared the machine.

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - 1.3
     - 1.2.1
   * - setup at SS
     - +73.3 ps (``host_req_ready`` into
       ``u_csr_block.g_counter[2].count_high[8]``)
     - +28.9 ps
   * - hold at FF
     - +8.3 ps
     - +8.1 ps
   * - clock skew
     - 51.6 ps
     - not recorded
   * - port registers from the mean (``port_skew_ns``)
     - 19.9 ps
     - not recorded
   * - clock slew at the registers, typical
     - 30.7 ps
     - not recorded

What is open
------------

- In the first run the tree checkpoint missed its 50 ps margin by 0.7 ps
  on ``host_rsp_valid`` into the fill-buffer gate's enable. The gate is
  clocked 230 ps before the registers, and the input pays its port buffer at
  the pin. The second run's 55 ps repair margin leaves that path at +51.6 ps.
- The SLVT share rose from 7.8% after the tree to 11.1% in the repair at
  global route, against 5.2% in 1.2. Power was not judged here.
- The placement latencies are 8 ps early for the tags and 15 ps late for
  the data on average. They were left as derived, and this run's figures
  could replace them.
- Where several gates share a parent net the resized driver leaves its other
  loads up to 11.8 ps from the tree's arrival (``clknet_6_4__f_core_clk``,
  with the gates of tag ways 1 to 3).
- The models were written (``make lp-pnr-views``) but not held to sign-off,
  so the 2 ps bound of the port rule was not checked on 1.3. The RC
  correlation and the scan shift check were not run on this layout.
- The 1.3 RTL gained the register gates during this work, so the first
  table under Clock hook is from the first drop.
