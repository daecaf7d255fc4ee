Guadiana-IOC integration notes
==============================

Guadiana-IOC is delivered as one hard block, ``guadiana_ioc``, with a die of
255 by 170 µm on ASAP7. Its device port lies on the south edge, the host link
on the north edge, and the shootdown port, register port, clocks and resets on
the west edge. The scan ports are on the east edge. The block routes signals
on M1 to M7 only, leaves a third of the M7 tracks to the chip, and takes its
supplies on M9. What the ports do is specified in Guadiana-IOC interface, and
how the block works in Guadiana-IOC specification.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - function
     - in ``func``
     - in ``shift``
   * - ``core_clk``
     - everything except the register side of the register port
     - 1.142857 ns (875 MHz)
     - 10 ns
   * - ``reg_clk``
     - the register side of the register port
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns
   * - ``core_rst_n``
     - core reset, active low
     - asynchronous
     - asynchronous
   * - ``reg_rst_n``
     - register reset, active low
     - asynchronous
     - asynchronous

The block's constraints allow 35 ps of setup and 10 ps of hold uncertainty on
both clocks. Both clocks must keep running while a reset is low, because each
reset pin goes through a two-flop synchroniser on its own clock and every flop
is reset synchronously. Each pin must stay low for at least four ``reg_clk``
periods (40 ns), and the block needs no other initialisation. The edges at
which a reset takes effect and ends, and what the block does in the first
cycle after it, are given in Guadiana-IOC interface, Resets.

Each reset may be applied alone and released in either order. A register
reset alone clears only the register port's handshake. A core reset alone
empties the cache without writing anything back, so dirty data is lost.

The core reset has one rule that involves the rest of the chip. The resets of
the host link layer, the device fabric port and the shootdown source must be
asserted and released together with ``core_rst_n``, so that nothing sent
before the reset arrives after it. The tracker reuses its host tags as soon as
the reset ends. A FILL for tag 0 that was in flight across the reset would
otherwise complete a new miss that happens to have tag 0. Responses for tags
that are not outstanding are dropped and counted (DROPPED_RESPONSE_COUNT), but
that cannot catch a reused tag.

The reset pins reach only their synchronisers. The constraints bound the path
from each pin to its synchroniser at 1 ns and check no hold on it, so the chip
may drive the pins from either clock domain or from a reset controller
without timing them against the block's clocks.

Host link ordering
------------------

The block relies on two properties of the host link layer. Both are
integration rules of Guadiana-IOC interface, and the protocol models assume
both.

The host link must deliver snoop responses and host request messages
(READ_LINE, WRITE_LINE, SNOOP_WRITE) to the host in the order in which they
transfer at the block's ports, as if the two channels fed one queue. The host
must apply a snoop's answer, and so complete its own write, before it serves
a later message of the same line. The models assume this in its strong form,
with one order over both channels and all lines. Since the block's own
ordering rules are all per line, a link that keeps the order only among the
messages of one line should be enough, but that weaker form has not been
model-checked.

The following sequence breaks when the order is lost. The host writes line A,
which the cache does not hold, and snoops it. The block answers MISS and a
device load to A then sends READ_LINE. If the READ_LINE reaches the host
before the MISS, the host serves it from memory before its write, and the
cache keeps the old line after the write has completed (model case
``model_snoop_response_order``, finding M2 of Guadiana-IOC design review).

The host link must deliver FILL and WRITE_ACK, and accept host request
messages, without waiting for ``host_snp_ready`` or for a snoop answer. A
snoop can wait in the block for a fill or a WRITE_ACK, so a link that held
those behind a snoop would deadlock. FILL and WRITE_ACK may come in any
order, and the host must not reuse a snoop ID until that snoop's answer has
transferred.

Port timing
-----------

Every output is driven by a flop, and no output depends combinationally on an
input. The constraints (``constraints/func.sdc`` for functional mode,
``constraints/shift.sdc`` for scan shift) give each interface an external
delay, the time that the chip uses on its side of the pin. The same figure
applies as input delay and as output delay, with a minimum of 0, so the block
meets hold even when the chip adds no delay.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - external delay in ``func``
     - external delay in ``shift``
   * - ``dev_*``
     - ``core_clk``
     - 460 ps
     - 4 ns
   * - ``host_*``
     - ``core_clk``
     - 570 ps
     - 4 ns
   * - ``sd_*``
     - ``core_clk``
     - 515 ps
     - 4 ns
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - ``core_clk``
     - 457 ps (40% of the period)
     - 4 ns
   * - ``csr_*``
     - ``reg_clk``
     - 4 ns
     - 4 ns
   * - ``scan_in[16]``, ``scan_out[16]``
     - ``reg_clk``
     - 4 ns
     - 4 ns
   * - ``core_rst_n``, ``reg_rst_n``
     - none
     - 1 ns to the synchroniser
     - 1 ns to the synchroniser
   * - ``scan_en``
     - none
     - held at 0
     - held at 1

The external delays are measured from the clock as it arrives at the block's
own registers. The constraints take as reference the register whose clock
arrival is nearest the mean over the block, so the chip should balance its
port flops to that mean insertion delay. The insertion delays of the
30-entry layout, at both corners and for both clocks, are in Guadiana-IOC
specification, Clock tree and scan chains. Inputs are driven by a
``BUFx4_ASAP7_75t_L`` in the block's analysis and every output drives 5 fF.
What the block does inside each budget is derived in Guadiana-IOC
specification, Timing budget.

``scan_en`` is held by case analysis in both sign-off modes, so its own
transitions are not timed there. The chip must change it only while the clocks
are quiet long enough for it to settle across the block (about 12,500 scan
flops and the clock gates' test enables). The placement flow times it against
each domain's own clock, ``core_clk`` for the sixteen core chains and
``reg_clk`` for chain 16, with 40% of the period, which makes hold repair
cover the paths into the scan inputs.

Pins and the M7 reservation
---------------------------

Pins are placed on M5 on the north and south edges and on M4 on the west and
east edges, at least two tracks (96 nm) apart.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layer
   * - south
     - ``dev_req_*``, ``dev_rsp_*``
     - 1,222
     - M5
   * - north
     - ``host_req_*``, ``host_rsp_*``, ``host_snp_*``, ``host_snp_rsp_*``
     - 1,146
     - M5
   * - west
     - ``sd_*``, ``csr_*``, ``core_clk``, ``core_rst_n``, ``reg_clk``,
       ``reg_rst_n``
     - 153
     - M4
   * - east
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 35
     - M4

The 512-bit buses are cut into four 128-bit segments, and segment k of every
data bus on an edge (with the matching 16 bits of ``dev_req_mask``) lies above
or below data pair k. The pairs stand at the east end of the core, 47.52 µm
each and 0.108 µm apart, so segment k lies between x = 62.316 + 47.628k µm
and x = 109.836 + 47.628k µm from the west edge of the die. Segment 0 (bits
127 to 0) is therefore the westmost. The address, ID, opcode and handshake
pins of each long edge lie west of pair 0, within the first 62.316 µm. The
chip should bring each segment straight to its span, since the block's own
buses run straight north and south from there.

``core_clk`` is fixed on M4 at the west edge, at y = 83.052 µm, the track
nearest the centre line of the data row. The block's clock tree starts there
and runs east along that line. The other west pins may lie anywhere on the
west edge, and the scan pins anywhere on the east edge.

The chip keeps a third of the M7 tracks over the block for its own routes. M7
is vertical with a 64 nm pitch, and the block places a routing blockage over
20 tracks in every 60, across the whole height of the die. Each stripe is
1.248 µm wide and the stripes repeat every 3.84 µm, starting at the west edge
of the die, so stripe n covers x = 3.84n to 3.84n + 1.248 µm. On the 255 µm
die that gives 67 stripes over 1,340 of the 3,984 tracks (33.6%). Each
stripe covers exactly the wires of its 20 tracks, so the chip's wires there
keep the normal spacing to the block's wires on the tracks beside them. The
block's own M7 routes use the other 40 tracks of every 60, and its power grid
climbs from M5 to M8 only beside the stripes. The stripes are set by
``M7_RESERVED_TRACKS`` and ``M7_RESERVED_PERIOD`` in ``flow/config.mk`` and
drawn by ``flow/scripts/macro_place.tcl``. The floorplan check
(``make pnr-check``) confirms the share and that no grid shape lies in a
stripe, and it passed on the global-route layout of the 30-entry RTL (run
record Committed RTL with 30 translation entries). The router treats the
stripes as obstructions, and the routed layouts end with no markers, but no
check of the routed signal wires against the stripes has been run.

Power
-----

The block has one supply pair, VDD and VSS, and no power domains. Its grid is
M1 and M2 rails under the cell rows, M5 straps every 7.68 µm tied to them,
and a mesh of M8 straps (horizontal, every 10.8 µm) and M9 straps (vertical,
every 11.52 µm), 1.6 µm wide with 1.6 µm between VDD and VSS. The SRAMs are
strapped on M5 over their own M4 supply pins. The M9 straps are the block's
supply pins, so the chip connects its grid to them on M9 or from above, and
their exact positions are in the floorplan DEF.

Static IR drop inside the block must stay under 2% of the supply on each rail,
from the M9 pins to the cells, with 4 mW for each data SRAM and 1.5 mW for
each tag SRAM (Guadiana-IOC specification, Layers and power). The chip's
drop from its bumps to those pins comes on top of it, because the two drops
add, so the chip must budget its own part of the supply's total drop above
the block's 2%.

The only drop figures so far are the router's estimates on a placed stub
netlist, scaled to the real block in Guadiana-IOC specification, Layers and
power. They stay under the 2% but are estimates. The sign-off drop check at
the workload's power has not been run.

Scan
----

Every flop is a muxed-D scan flop, and the clock gates are ICG cells whose
test enable is ``scan_en``, so every gated clock runs while shifting. There
are 17 chains. Chains 0 to 15 (``scan_in[15:0]`` to ``scan_out[15:0]``) are
clocked by ``core_clk`` and chain 16 by ``reg_clk``, and no chain crosses
between the clocks. Both clocks must therefore be pulsed while shifting, at up
to 100 MHz. In functional operation ``scan_en`` must be 0.

In the RTL and in the synthesised netlist the chains do not exist yet, and
``scan_out`` is tied low. The flow swaps every flop for its scan equivalent
at the floorplan, stitches the chains by location after the first global
placement, with both ends of each chain near the east edge, and stitches them
again by clock leaf once the clock tree stands. Each scan flop passes its
inverted output to the next one, so a pattern is inverted once per flop
along the chain. The final order, clock, length and inversion count of every
chain are written to ``4_cts_scan_chains.rpt`` among the flow's reports.
``scan_chains.rpt`` keeps the order after placement, which no longer holds
for the chains that were stitched again. The chain lengths of the 30-entry
layout, and the time a full load takes, are in Guadiana-IOC specification,
Clock tree and scan chains.

Register port
-------------

The register port is a four-phase request/acknowledge handshake on
``reg_clk``. The requester drives ``csr_req``, ``csr_we``, ``csr_addr`` and
``csr_wdata`` from ``reg_clk`` flops, raises ``csr_req`` only while
``csr_ack`` is low, and holds all four until ``csr_ack`` is high. It then
drops ``csr_req`` and waits for ``csr_ack`` to fall before the next access.
Read data is valid on ``csr_rdata`` while ``csr_ack`` is high. Only one access
is in progress at a time, and the crossing into the core domain is inside the
block. The exact handshake and its timing are in Guadiana-IOC interface,
Register port, and the registers in Guadiana-IOC interface, Registers.

The acknowledge of an access is held back while the core is in reset and for
31 core cycles after it. Software that polls ``csr_ack`` should not treat that
delay as a failure.

Hand-off views
--------------

The block passes sign-off at commit ``c881134`` (run record Whole sign-off
after the second review). The flow runs from the netlist to GDS, and
``make pnr-eco`` writes the routed block's views into
``build/pnr/final``, which is never committed. Paths are under ``build/``,
and ``tools/README.rst`` says which tool runs each step.

.. list-table::
   :header-rows: 1

   * - view
     - make target
     - what exists
   * - netlist
     - ``make synth``, ``make pnr-eco``
     - ``build/synth/guadiana_ioc.v`` is the flat synthesised netlist, before
       scan flops and chains. ``guadiana_ioc.v`` in the final folder is the
       routed netlist with its chains, without filler and tap cells, and
       ``guadiana_ioc.pg.v`` is the same with supply connections
   * - DEF
     - ``make pnr-eco``
     - ``guadiana_ioc.def``, the routed and filled block. The DEF of each
       stage is in ``build/pnr/results/asap7/guadiana_ioc/base``, and
       ``make pnr-eco`` writes ``7_eco.def`` there
   * - SPEF
     - ``make pnr-eco``
     - ``guadiana_ioc.slow.spef`` and ``guadiana_ioc.fast.spef`` from OpenRCX.
       The platform has one set of extraction rules, so both files hold the
       same parasitics
   * - SDC
     - ``make pnr-eco``, or kept in the repository
     - ``constraints/func.sdc`` and ``constraints/shift.sdc`` are the
       sign-off modes. They source the SDC procedures of the installed
       sign-off command for the port reference above, so they do not yet
       stand alone at the chip level. ``guadiana_ioc.sdc`` in the final
       folder is written by the flow from ``constraints/flow.sdc``, which
       times ``scan_en`` as an input in both domains, so it matches neither
       sign-off mode
   * - GDS
     - ``make pnr-eco``
     - ``guadiana_ioc.gds``, merged in KLayout. The platform ships no GDS for
       ``fakeram7_128x64`` or ``fakeram_256x128``, so both are empty cells in
       the file
   * - LEF
     - ``make pnr-views``
     - ``guadiana_ioc.lef``, the abstract described below
   * - Liberty
     - ``make pnr-views``
     - ``guadiana_ioc_slow.lib``, ``guadiana_ioc_typ.lib`` and
       ``guadiana_ioc_fast.lib``, one timing model for each corner, described
       below

``make pnr-views`` writes the abstract and the timing models from the ECO
round's database, and ``make signoff`` builds them as well. Each file is
written by the router in a session of its own, and each model with only its
own corner's libraries and parasitics loaded. ``make views-check`` compares
them with the RTL ports, the final DEF and each other, and ``make signoff``
runs it among the project's own checks.

.. list-table::
   :header-rows: 1

   * - file
     - corner
     - what it holds
   * - ``guadiana_ioc.lef``
     - none
     - the 255 by 170 µm outline, every port as a pin on M4 (west and east
       edges) or M5 (north and south edges), VDD and VSS as pins on the M9
       straps, and obstructions over the whole die on M1 to M6, on M7 between
       the reserved stripes and on M8 over the grid's straps
   * - ``guadiana_ioc_slow.lib``
     - SS, 0.63 V, 100 C
     - setup and hold arcs of every input against its clock, clock-to-output
       arcs, the clock tree's insertion delay, the minimum period and pulse
       width of both clocks, and the pin capacitances
   * - ``guadiana_ioc_typ.lib``
     - TT, 0.70 V, 25 C
     - the same, on the slow corner's parasitics
   * - ``guadiana_ioc_fast.lib``
     - FF, 0.77 V, 0 C
     - the same

Each M7 stripe is free in the abstract, together with one M7 spacing (32 nm)
on either side. The chip can therefore use all 20 tracks of a stripe, and its
wires on the two edge tracks keep the normal spacing to the obstruction
beside them. M9 holds only the supply pins and carries no obstruction.

The models are written from the functional constraints without the inputs'
driving cell, so the chip times each input with its own driver. They cover
functional mode only, with ``scan_en`` held at 0, so ``scan_en`` has no arcs
and scan shift is not modelled. They include the block's own derates (5% on
cells and wires, 10% on the SRAMs), so a chip-level derate on the block's
cell counts twice. The typical model reads the slow corner's parasitics,
because the platform has one set of extraction rules. As an example, in the
models of the last whole sign-off run's layout, ``core_clk`` reaches the
registers 264 to 351 ps after the pin at SS and 155 to 206 ps at FF, and its
minimum period is 1,089.6 ps at SS against the 1,142.857 ps period.
