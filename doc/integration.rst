Guadiana-IOC integration notes
==============================

Guadiana-IOC is delivered as one hard block, ``guadiana_ioc``, with a die of
255 by 170 µm on ASAP7. Its device port lies on the south edge, the host link
on the north edge, and the shootdown port, register port, clocks and resets on
the west edge. The scan ports are on the east edge. The block routes signals
on M1 to M7 only, leaves a third of the M7 tracks to the chip, and takes its
supplies on M9. What the ports do is specified in Guadiana-IOC interface, and
how the block works in Guadiana-IOC specification.

This is release 1.3.3 (commit ``d65dcc3``, tag ``v1.3.3``, run record
Release 1.3.3), release 1.3 with four RTL repairs and a new layout of them.
Release 1.3 was a new layout of the 1.2 function with less power. 1.3.3 has
the RTL of 1.3.2 and replaces 1.2.1, 1.3, 1.3.1 or 1.3.2 without a change at
the chip. Its outline, pins, pin order, macro places, supply pins, M7
reservation, modes, clocks and constraints are those of 1.2, and sign-off's
frozen check holds the pins, the pin order and the outline to the 1.2 DEF.
Every one of the 2,558 pin definitions of its abstract equals 1.2's, shapes
included.

Software sees the repairs in two places. CORRECTED_COUNT counts every
correctable tag error that TAG_ERROR_LOG can show, one cycle after it is
logged, and a reallocation drain whose walk has not started is dropped once
an entry is free or a request takes one, so a store is not held behind a
walk that no request needs (Guadiana-IOC interface, Registers and
Translation entries). ID reads 0x494F4302 as in 1.2 and 1.3. Another
repair keeps an RTL assertion from firing on legal traffic in a simulation
of the block's RTL.

Views that changed for the chip against 1.3.2: the GDS, the DEF, both
netlists, the SPEF, the Liberty models of both modes at SS, TT and FF, and
the abstract's obstructions, which follow the new cells and wires under the
M7 stripes. Views that did not: the abstract's pins, outline and supply
pins, both SDC files, the cell lists and technology set-up of the package,
and the port names, directions and bus widths of the netlist. The package
carries the stage margins and RC correlation records of the 1.3.3 layout, and
in place of the 1.0 flow's RC table the one that the 1.3 flow estimates
with, fitted on its own layout (``eco/low_power/fitted_rc.tcl``, packed as
``flow/rc/fitted_rc.tcl``). Its power on the workload is 60.0 mW (1.2.1:
79.2 mW), which the chip's power and drop budgets may take up, its setup
slack at SS +63.6 ps (1.2.1: +28.9 ps) and hold at FF +4.4 ps.

The rest of these notes describe release 1.2.1, and where a figure or table
differs in 1.3.3 the release record of 1.3.3 gives the 1.3.3 figure. Release 1.2.1
kept every cell, pin and wire of release 1.2, and
timed ``scan_en`` in the shift mode with a settle bound (see Scan), so the
shift SDC and the models of its package were new. Release 1.2 added the
WAY_DISABLE register, which takes chosen ways out of allocation, so a part with a failed SRAM macro can run on the ways that
remain (see Way disable). The RTL stays frozen, and the change is applied to
it as patches. The layout of 1.2 is an ECO on the routed block of release 1.1,
and the register adds no port. The ECO adds 60 cells, removes 7 inverters that
were left without a load, moves no cell, and routes again or removes 107 nets
(run record Way disable ECO), which sign-off's goals held in the release run.
The pins, the supply grid, the M7 reservation, the port buffers of 1.1 and
every wire outside those nets are therefore those of 1.1.

Release 1.1 is the routed block of release 1.0 with a port isolation ECO on
it, which puts a buffer beside the pin of every input with a long pin wire
and a clock buffer at the ``reg_clk`` pin (see Port isolation, which
describes that change as the 1.2 layout still contains it). Every cell of
1.0 kept its place, and the pins, the supply grid and every wire outside the
1,370 nets of that ECO are those of 1.0. The ``make signoff`` of 1.2 rebuilds
the 1.0 block from the committed files and checks its DEF, GDS and netlists
against the 1.0 package's manifest, runs the port isolation ECO and checks
its result against the 1.1 manifest, then runs the way disable ECO
(``make way-eco``) and signs off the result.

Below, the way-disable level means the layout of 1.2 and the port isolation
level that of 1.1. The release run of 1.2.1 (``90ca2ee``, run record Release
1.2.1) rebuilt that layout byte for byte and gave the same slacks, power and
area. Its functional models have the arcs of 1.2, and its shift models differ
from those of 1.2 in three arcs by at most 3.6 ps, on the safe side, and in
having no ``scan_en`` arc. The timing, power and drop figures, the timing
models and the tables read from them are those of the release run of
``8837eed``
(``make signoff THREADS=3 PNR_THREADS=6`` from a clean checkout beside the
lock, run record Release 1.2), which signed off the way-disable level with
``signoff/guadiana_ioc_way_disable.toml``, or of the layout, models and
reports that it wrote. Its DEF is byte for byte the one of the working-tree
run in run record Way disable ECO. Figures of the port isolation level come
from the release run of ``e3bfecb`` (run record Release 1.1) and are named
as 1.1 figures. The figures of the parts that neither ECO touched (pins,
grid, the flow's stage margins and its RC correlation) come from the release
run of ``0670c5f`` (``make signoff SIGNOFF_ARGS=--record`` from a clean
checkout beside the lock, run record Release run) and the layout it wrote,
which release 1.0.1 (``9e29f95``) rebuilt byte for byte (run record Release
1.0.1). Figures of 1.0.1 are named as such where they are compared with a
later level. A few figures were read in OpenSTA from the models, or from
sign-off's database and SPEF, rather than taken from sign-off's report. The
text says so where it uses them, and those readings put 20 ps edges on every
input and clock pin and 5 fF on every output unless they name the
``BUFx4_ASAP7_75t_L`` driver.

Clocks
------

.. list-table::
   :header-rows: 1

   * - pin
     - place
     - clocks
     - in ``func``
     - in ``shift``
   * - ``core_clk``
     - west edge, M4, y = 83.052 µm, fixed
     - everything except the register side of the register port
     - 1,142.857 ps (875 MHz)
     - 10 ns
   * - ``reg_clk``
     - west edge, M4, y = 116.796 µm
     - the register side of the register port
     - 10 ns, asynchronous to ``core_clk``
     - 10 ns

Both clocks carry 35 ps of setup and 10 ps of hold uncertainty in the
block's constraints. ``core_clk`` is fixed on the M4 track nearest the centre
line of the data row, because the block's tree starts there and runs east
along that line. The only crossings between the clocks are inside the block
(the register port and the two reset synchronisers).

The insertion delay is the time from the edge at the clock pin to the edge at
the block's registers. The earliest and latest arrivals below are the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the functional
timing models at a 20 ps edge, with the block's 5% derates on them, and the
minimum period is their ``minimum_period`` arc. The shift models give the same
figures. The models are those of the way-disable level (see Hand-off). The
mean is taken over sign-off's clock arrivals at the registers in its timing
facts of that level, with the block's ``BUFx4_ASAP7_75t_L`` driving the clock
pin, and the constraints take the register nearest it as their reference.
``make port-timing`` (``scripts/port_timing.py``) writes this table and those
under Port timing from the models and sign-off's facts. For these notes it
read the models and the sign-off folder of the release run of ``8837eed``.

.. Written by make port-timing (scripts/port_timing.py), not by hand.

.. list-table::
   :header-rows: 1

   * - clock
     - figure (ps)
     - SS, 0.63 V, 100 C
     - TT, 0.70 V, 25 C
     - FF, 0.77 V, 0 C
   * - ``core_clk``
     - insertion, earliest to latest
     - 274.8 to 427.1
     - 204.8 to 320.3
     - 164.2 to 258.1
   * - ``core_clk``
     - mean at the registers
     - 320.0
     - 238.3
     - 192.4
   * - ``core_clk``
     - minimum period
     - 1,100.0
     - 862.0
     - 760.1
   * - ``reg_clk``
     - insertion, earliest to latest
     - 129.9 to 162.1
     - 98.0 to 122.5
     - 79.5 to 99.8
   * - ``reg_clk``
     - mean at the registers
     - 142.7
     - 106.1
     - 85.7
   * - ``reg_clk``
     - minimum period
     - 697.4
     - 475.5
     - 348.3

Since 1.1 the ``reg_clk`` pin drives only the clock buffer that the port
isolation ECO placed 2.5 µm from it (``port_buffer_reg_clk``, a
``BUFx4f_ASAP7_75t_L``), which drives the 1.0 tree's root. The buffer adds
its delay to the tree, so the ``reg_clk`` mean at SS is 142.7 ps (142.4 ps
in 1.1) where 1.0.1 read 125.7 ps, but the mean hardly depends on the chip's
driver any more. With a 20 ps edge at the pin instead of the ``BUFx4``, read
with sign-off's ``mean_clock_arrival`` in the flat session that ``make
port-timing`` runs on sign-off's database and parasitics (see Port timing),
it is 143.1, 107.6 and 87.2 ps, within 1.5 ps of the table, while
``core_clk`` moves by 3.3 ps at most. In 1.0.1 the same reading put
``reg_clk`` 21 ps below its mean with the driver. Sign-off's clock check
holds every port register within 27.5 ps of the ``core_clk`` mean at SS
(5,248 registers, the latest ``u_drain_seq.range_pasid[0]`` at 347.5 ps) and
within 15.3 ps at FF, and the 60 port registers of ``reg_clk`` within
1.5 ps.

The chip's clock tree must balance its own port flops against that mean, not
against the ``core_clk`` pin. Every port budget below is counted from the
clock at the block's registers, so the chip's flops that launch into the block
or capture from it should see their edge when the block's registers do. For
``core_clk`` that is about 320 ps after the pin at SS, 238 ps at TT and 192 ps
at FF, and for ``reg_clk`` about 143 ps at SS. The chip's tree builder should
therefore be told that each pin has that much insertion delay of its own, so
that it reaches the pin ahead of the chip's flops. A tree that balances the
pin as an ordinary sink clocks the chip's flops a whole mean early. That takes
the mean off every output's setup budget and adds it to every input's hold
requirement, so that at FF each core input would need its whole hold time
(75 to 152 ps, see Port timing) as minimum delay on the chip's side.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - domain
     - function
   * - ``core_rst_n``
     - ``core_clk``
     - core reset, active low, asynchronous at the pin
   * - ``reg_rst_n``
     - ``reg_clk``
     - register reset, active low, asynchronous at the pin

Each reset pin goes through a two-flop synchroniser on its own clock, and
every flop is reset synchronously, so both clocks must keep running while a
reset is low. Each pin must stay low for at least four ``reg_clk`` periods
(40 ns), and the block needs no other initialisation, apart from the
WAY_DISABLE write on a part that needs ways disabled (see Way disable). The
pins reach only their synchronisers. The constraints bound the path from
each pin to its
synchroniser at 1 ns and check no hold on it, so the chip may drive the pins
from either clock domain or from a reset controller. In the timing models a
reset pin has only a setup arc, which states the delay from the pin to its
synchroniser plus the setup time, without the block's clock insertion. The
integration SDC's 1 ns bound, which ignores clock latency, therefore reads
it as the block's own constraints do, and a chip that times the pin as an
ordinary synchronous input is pessimistic by the insertion.

Each reset may be applied alone and released in either order. Let edge k be
the first rising edge of the domain's clock after the pin falls, and edge m
the first after it rises. The ports then behave as follows (Guadiana-IOC
interface, Resets, gives every case).

.. list-table::
   :header-rows: 1

   * - reset
     - during the reset
     - after it
   * - core
     - from edge k+2 to edge m+2 every core ready (``dev_req_ready``,
       ``host_rsp_ready``, ``host_snp_ready``, ``sd_req_ready``) and every
       core valid (``dev_rsp_valid``, ``host_req_valid``,
       ``host_snp_rsp_valid``, ``sd_ack_valid``) is low, which withdraws a
       pending request without a transfer. A transfer at edge k, k+1 or k+2
       may still take place and is lost
     - the readies are high in the first cycle, so a request offered then is
       accepted at edge m+3 and served as a miss. No register access is
       performed until 31 core cycles after edge m+2, and an access cut by
       the reset is performed and acknowledged after that wait
   * - register
     - ``csr_ack`` and ``csr_rdata`` are 0 and ``csr_req`` is ignored. The
       core keeps every state and counter
     - a request held high through the reset is taken at edge m+5, then
       performed once and acknowledged

A core reset empties the cache, the tracker and the translation table without
any write-back, so dirty data is lost, and abandons every outstanding request.
No response, snoop answer or shootdown acknowledge is ever sent for work
accepted before it.

The core reset has one rule that involves the rest of the chip. The resets of
the host link layer, the device fabric port and the shootdown source must be
asserted and released together with ``core_rst_n``, so that nothing sent
before the reset arrives after it. The tracker reuses its host tags as soon as
the reset ends. A FILL for tag 0 that was in flight across the reset would
otherwise complete a new miss that happens to have tag 0. Responses for tags
that are not outstanding are dropped and counted (DROPPED_RESPONSE_COUNT), but
that cannot catch a reused tag.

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
input. Each interface has an external delay, the time that the chip uses on
its side of the pin. The same figure applies as input delay and as output
delay, with a minimum of 0, so the block meets hold even when the chip adds
no delay. The delays count from the clock as it reaches the block's
registers, taken at the register nearest their mean arrival (see Clocks),
and not from the clock pin.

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
     - 1 ns to every ``SE`` pin, clocks stopped

Setup is checked at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), with the
uncertainties given under Clocks. In the block's own analysis every input is
driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF, with 5%
derates on cells and wires and 10% on the SRAMs. What the block does inside
each budget is derived in Guadiana-IOC specification, Timing budget.

The tables below give each bus's worst arc as the functional models of the
way-disable level state it. For an input that is the setup time at SS and the
hold time at FF, both against the rising edge at the clock pin. For an output
it is the latest clock-to-output at SS and the earliest at FF, which include
the insertion delay. The margins set the arcs against the budget, with the
chip's flops clocked when the reference register is. That register's arrivals,
with the block's 5% derates, were read in a flat OpenROAD session on
sign-off's database and parasitics of the way-disable level, with
``constraints/func.sdc`` and with 20 ps edges at the pins in place of its
``BUFx4_ASAP7_75t_L`` drivers, as the models are read. The register is the one
that sign-off's facts name for each clock and corner (for ``core_clk``
``u_xlat_table.entry_count[8]`` at SS and
``g_slice[0].u_data_slice.g_writeback[1].buffer_data[87]`` at FF). ``make
port-timing`` runs that session as well.

.. Written by make port-timing (scripts/port_timing.py), not by hand.

.. list-table::
   :header-rows: 1

   * - clock
     - arrival (ps)
     - SS
     - TT
     - FF
   * - ``core_clk``
     - late
     - 339.0
     - 254.9
     - 206.2
   * - ``core_clk``
     - early
     - 294.4
     - 219.7
     - 178.1
   * - ``reg_clk``
     - late
     - 152.4
     - 114.5
     - 93.1
   * - ``reg_clk``
     - early
     - 133.7
     - 100.6
     - 81.9

The margins are then:

- input setup: 1,142.857 − 35 − 339.0 − budget − setup at SS,
- input hold: 178.1 − 10 − hold at FF,
- output setup: 1,142.857 + 339.0 − 35 − budget − clock-to-output at SS,
- output hold: clock-to-output at FF − 178.1 − 10.

For example, ``dev_req_vpn[27]`` needs 280.07 ps of setup at SS, which leaves
1,142.857 − 35 − 339.02 − 460 − 280.07 = 28.8 ps beyond the device budget. A
negative setup time means that the input may arrive after the edge at the
pin, because the block's own tree delays the capture. All values are in ps.

Device fabric (460 ps):

.. Written by make port-timing (scripts/port_timing.py), not by hand.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - setup or clock-to-output, SS
     - hold or clock-to-output, FF
     - setup margin, SS
     - hold margin, FF
   * - ``dev_req_valid``
     - 1 in
     - 217.2
     - 96.4
     - 91.7
     - 71.6
   * - ``dev_req_id``
     - 8 in
     - 113.3
     - 75.0
     - 195.5
     - 93.1
   * - ``dev_req_op``
     - 2 in
     - 53.5
     - 132.0
     - 255.3
     - 36.1
   * - ``dev_req_addr``
     - 46 in
     - 157.0
     - 117.6
     - 151.8
     - 50.5
   * - ``dev_req_pasid``
     - 20 in
     - 215.5
     - 145.9
     - 93.3
     - 22.1
   * - ``dev_req_vpn``
     - 45 in
     - 280.1
     - 135.3
     - 28.8
     - 32.8
   * - ``dev_req_data``
     - 512 in
     - 97.4
     - 152.4
     - 211.4
     - 15.6
   * - ``dev_req_mask``
     - 64 in
     - 263.7
     - 149.7
     - 45.1
     - 18.4
   * - ``dev_req_ready``
     - 1 out
     - 651.4
     - 318.8
     - 335.5
     - 130.7
   * - ``dev_rsp_valid``
     - 1 out
     - 637.7
     - 323.6
     - 349.2
     - 135.6
   * - ``dev_rsp_id``
     - 8 out
     - 629.4
     - 298.5
     - 357.5
     - 110.4
   * - ``dev_rsp_status``
     - 2 out
     - 682.6
     - 304.7
     - 304.3
     - 116.7
   * - ``dev_rsp_data``
     - 512 out
     - 791.8
     - 238.6
     - 195.1
     - 50.6

Host link (570 ps):

.. Written by make port-timing (scripts/port_timing.py), not by hand.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - setup or clock-to-output, SS
     - hold or clock-to-output, FF
     - setup margin, SS
     - hold margin, FF
   * - ``host_req_ready``
     - 1 in
     - 128.6
     - 125.7
     - 70.2
     - 42.3
   * - ``host_rsp_valid``
     - 1 in
     - 134.2
     - 125.3
     - 64.6
     - 42.8
   * - ``host_rsp_op``
     - 1 in
     - 140.3
     - 103.3
     - 58.5
     - 64.7
   * - ``host_rsp_tag``
     - 4 in
     - 92.7
     - 138.7
     - 106.2
     - 29.3
   * - ``host_rsp_error``
     - 1 in
     - −85.2
     - 131.9
     - 284.0
     - 36.2
   * - ``host_rsp_data``
     - 512 in
     - 17.9
     - 150.5
     - 180.9
     - 17.5
   * - ``host_snp_valid``
     - 1 in
     - 43.2
     - 149.2
     - 155.6
     - 18.9
   * - ``host_snp_id``
     - 4 in
     - −59.2
     - 149.9
     - 258.0
     - 18.2
   * - ``host_snp_addr``
     - 46 in
     - −47.2
     - 150.5
     - 246.0
     - 17.6
   * - ``host_snp_rsp_ready``
     - 1 in
     - 54.3
     - 127.1
     - 144.5
     - 41.0
   * - ``host_req_valid``
     - 1 out
     - 665.7
     - 321.3
     - 211.2
     - 133.3
   * - ``host_req_op``
     - 2 out
     - 699.8
     - 296.6
     - 177.1
     - 108.6
   * - ``host_req_tag``
     - 4 out
     - 645.7
     - 271.8
     - 231.2
     - 83.8
   * - ``host_req_addr``
     - 46 out
     - 677.4
     - 263.0
     - 199.5
     - 75.0
   * - ``host_req_data``
     - 512 out
     - 688.8
     - 237.9
     - 188.1
     - 49.9
   * - ``host_rsp_ready``
     - 1 out
     - 663.7
     - 306.9
     - 213.2
     - 118.9
   * - ``host_snp_ready``
     - 1 out
     - 670.2
     - 316.6
     - 206.7
     - 128.6
   * - ``host_snp_rsp_valid``
     - 1 out
     - 607.3
     - 290.4
     - 269.6
     - 102.3
   * - ``host_snp_rsp_id``
     - 4 out
     - 653.4
     - 288.2
     - 223.4
     - 100.1
   * - ``host_snp_rsp_status``
     - 2 out
     - 636.3
     - 284.7
     - 240.6
     - 96.6

Shootdown port (515 ps):

.. Written by make port-timing (scripts/port_timing.py), not by hand.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - setup or clock-to-output, SS
     - hold or clock-to-output, FF
     - setup margin, SS
     - hold margin, FF
   * - ``sd_req_valid``
     - 1 in
     - 217.1
     - 99.3
     - 36.8
     - 68.7
   * - ``sd_req_pasid``
     - 20 in
     - 48.5
     - 102.2
     - 205.4
     - 65.8
   * - ``sd_req_vpn``
     - 45 in
     - 117.6
     - 92.2
     - 136.3
     - 75.8
   * - ``sd_req_size``
     - 6 in
     - 204.8
     - 85.5
     - 49.0
     - 82.6
   * - ``sd_req_ready``
     - 1 out
     - 648.3
     - 305.3
     - 283.6
     - 117.2
   * - ``sd_ack_valid``
     - 1 out
     - 629.5
     - 301.3
     - 302.4
     - 113.3

Register port (4 ns on ``reg_clk``, with a 10 ns period and the reference
register at 152.4 ps late at SS and 81.9 ps early at FF). Only the 16 bits of
``csr_wdata`` that CONTROL uses have arcs, because no register reads the
other 16.

.. Written by make port-timing (scripts/port_timing.py), not by hand.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - setup or clock-to-output, SS
     - hold or clock-to-output, FF
     - setup margin, SS
     - hold margin, FF
   * - ``csr_req``
     - 1 in
     - 287.6
     - 32.9
     - 5,525.0
     - 39.0
   * - ``csr_we``
     - 1 in
     - 32.5
     - 36.0
     - 5,780.1
     - 35.9
   * - ``csr_addr``
     - 8 in
     - 44.7
     - 46.4
     - 5,767.9
     - 25.5
   * - ``csr_wdata``
     - 16 in
     - 58.8
     - 55.2
     - 5,753.8
     - 16.7
   * - ``csr_ack``
     - 1 out
     - 343.5
     - 156.1
     - 5,773.9
     - 64.2
   * - ``csr_rdata``
     - 32 out
     - 570.0
     - 185.1
     - 5,547.4
     - 93.2

Every interface meets its budget in these models, setup at SS and hold at FF.
The least margins are input hold at FF on ``dev_req_data`` (15.6 ps, at
``dev_req_data[5]``), ``csr_wdata`` (16.7 ps) and ``host_rsp_data``
(17.5 ps), and input setup at SS on ``dev_req_vpn`` (28.8 ps, at
``dev_req_vpn[27]``), whose path starts with its port buffer (see Port
isolation). A chip whose launching flops see the clock earlier than the
block's registers must add that difference as delay on its side of these
pins.

The models carry the constraints' derates on every arc. The model writer puts
them on the input arcs, and ``flow/scripts/liberty_derate.py`` scales the
clock-to-output and clock-tree arcs by 1.05 late and 0.95 early after it (run
record Views against flat timing). The models are written on the routed
database of the way-disable level and on sign-off's own extraction, the one
file that sign-off times at every corner, so they rest on the same parasitics
as sign-off's timing. Sign-off's flat timing of the block, with the
``BUFx4_ASAP7_75t_L`` driver at each input, finds every port within its
budget. Its worst setup slack at SS is +28.9 ps, from ``dev_req_vpn[27]``
through its port buffer, and its worst hold slack at FF is +8.1 ps. In 1.1
they were +24.2 and +8.1 ps on the same paths, and in 1.0 +52.2 ps (inside the
register block) and +7.6 ps. The path itself did not change, and its setup
time in the slow model is 280.07 ps in 1.1 and 1.2 alike. The ``core_clk``
mean at SS moved by 0.05 ps in 1.2, enough for the constraints to take another
register as their reference (``u_xlat_table.entry_count[8]`` in place of
``u_xlat_table.g_entry[21].pasid_q[9]``). Sign-off's path report launches the
input delay from that register's late arrival, which is 4.7 ps earlier (339.02
ps, against 343.75 ps for the 1.1 reference read the same way). Against the
1.1 tables, the setup margins of the ``core_clk`` inputs therefore grew by 3.6
to 5.5 ps and those of its outputs shrank by 2.5 to 5.9 ps, while every hold
margin moved by 0.5 ps at most. The worst arcs of the buses moved by 1.3 ps at
most, except the setup time of ``host_req_ready``, 8.0 ps shorter (its margin
grew by 12.7 ps), and the late clock-to-output of ``host_snp_rsp_id``, 2.3 ps
shorter.

Each port arc of the models was set against sign-off's own timing of the same
port on the routed block in two ways (run record Timing models against
sign-off), and ``make views-check`` fails when either comparison finds an arc
optimistic by more than 2 ps. At the pins, both sides see the same input
transition (the one that the ``BUFx4_ASAP7_75t_L`` makes at the pin) and the
same 5 fF load, and the clock counts from the clock pin. With the driver, both
sides have the ``BUFx4_ASAP7_75t_L`` on every input, so the chip's timer
drives the model's pin capacitance as one lumped load, while in the block the
pin's wire shields part of it from the driver. In the check of the
way-disable level in the release run of ``8837eed`` (run record Release 1.2)
every arc is within 2 ps in both comparisons, in both modes and at every
corner, as in 1.1. The worst is the late
clock-to-output of ``dev_rsp_data[501]`` at SS, +1.14 ps at the pins and
+0.93 ps with the driver. The table gives the worst optimism of each bus in
functional mode, in ps, negative where every arc of the bus is pessimistic,
with the arc that sets it. The shift models give the same figures to 0.01 ps
apart from the reset pins, which stay pessimistic.

.. list-table::
   :header-rows: 1

   * - bus
     - at the pins, SS
     - at the pins, TT
     - at the pins, FF
     - with the driver, SS
     - with the driver, TT
     - with the driver, FF
   * - ``core_clk``
     - -0.1 insertion min
     - +0.0 insertion min
     - +0.0 insertion min
     - +0.5 insertion min
     - +0.4 insertion min
     - +0.4 insertion min
   * - ``reg_clk``
     - +0.1 insertion min
     - +0.0 insertion max
     - -0.0 insertion min
     - +0.2 insertion min
     - +0.1 insertion min
     - +0.1 insertion min
   * - ``core_rst_n``
     - -7.9 setup
     - -12.4 setup
     - -3.6 setup
     - -8.1 setup
     - -12.6 setup
     - -3.8 setup
   * - ``csr_ack``
     - +0.1 early
     - -0.1 early
     - -0.0 early
     - +0.2 early
     - +0.0 early
     - +0.1 early
   * - ``csr_addr``
     - +0.1 setup
     - -0.3 setup
     - +0.0 setup
     - +0.2 setup
     - -0.0 hold
     - +0.1 hold
   * - ``csr_rdata``
     - +0.3 late
     - +0.2 late
     - +0.1 late
     - +0.4 early
     - +0.2 early
     - +0.2 early
   * - ``csr_req``
     - -0.3 hold
     - -0.2 hold
     - -0.2 hold
     - -0.2 setup
     - -0.2 hold
     - -0.1 setup
   * - ``csr_wdata``
     - +0.1 setup
     - -0.0 hold
     - +0.0 setup
     - +0.3 setup
     - +0.2 hold
     - +0.3 hold
   * - ``csr_we``
     - +0.1 setup
     - -0.1 setup
     - -0.0 setup
     - +0.2 setup
     - +0.0 setup
     - +0.0 setup
   * - ``dev_req_addr``
     - +0.3 hold
     - +0.2 hold
     - +0.1 hold
     - +0.6 setup
     - +0.4 setup
     - +0.3 setup
   * - ``dev_req_data``
     - +0.3 setup
     - +0.2 setup
     - +0.2 setup
     - +0.8 setup
     - +0.6 hold
     - +0.6 hold
   * - ``dev_req_id``
     - +0.2 hold
     - +0.1 hold
     - +0.1 hold
     - +0.7 setup
     - +0.5 setup
     - +0.4 setup
   * - ``dev_req_mask``
     - +0.2 hold
     - +0.2 hold
     - +0.1 hold
     - +0.6 hold
     - +0.4 hold
     - +0.2 hold
   * - ``dev_req_op``
     - +0.1 hold
     - +0.0 hold
     - -0.0 hold
     - +0.1 hold
     - -0.1 hold
     - -0.1 hold
   * - ``dev_req_pasid``
     - +0.2 hold
     - +0.3 hold
     - +0.1 setup
     - +0.6 setup
     - +0.5 setup
     - +0.4 setup
   * - ``dev_req_ready``
     - -0.2 late
     - -0.2 late
     - -0.1 late
     - +0.1 early
     - +0.1 early
     - -0.1 early
   * - ``dev_req_valid``
     - +0.1 setup
     - +0.1 setup
     - +0.0 setup
     - +0.6 setup
     - +0.5 setup
     - +0.4 setup
   * - ``dev_req_vpn``
     - +0.2 hold
     - +0.3 hold
     - +0.1 hold
     - +0.4 hold
     - +0.4 hold
     - +0.4 setup
   * - ``dev_rsp_data``
     - +1.1 late
     - +0.5 late
     - +0.3 late
     - +0.9 late
     - +0.6 early
     - +0.2 early
   * - ``dev_rsp_id``
     - +0.4 late
     - +0.1 late
     - +0.1 late
     - +0.2 late
     - +0.5 early
     - +0.2 early
   * - ``dev_rsp_status``
     - +0.1 late
     - +0.1 late
     - +0.1 late
     - +0.0 early
     - +0.2 early
     - +0.0 early
   * - ``dev_rsp_valid``
     - +0.1 late
     - +0.1 late
     - +0.0 late
     - +0.1 early
     - +0.1 early
     - -0.0 early
   * - ``host_req_addr``
     - +0.1 late
     - +0.1 late
     - +0.0 late
     - +0.4 early
     - +0.4 early
     - +0.1 early
   * - ``host_req_data``
     - +0.6 late
     - +0.3 late
     - +0.2 late
     - +0.6 early
     - +0.5 early
     - +0.3 early
   * - ``host_req_op``
     - -0.2 early
     - -0.0 early
     - -0.1 late
     - +0.3 early
     - +0.4 early
     - +0.0 early
   * - ``host_req_ready``
     - +0.1 hold
     - +0.1 hold
     - -0.0 hold
     - -0.1 hold
     - +0.1 setup
     - -0.1 setup
   * - ``host_req_tag``
     - -0.2 late
     - -0.0 late
     - -0.1 late
     - +0.2 early
     - +0.2 early
     - +0.1 early
   * - ``host_req_valid``
     - -0.1 late
     - +0.0 late
     - -0.1 late
     - -0.2 early
     - +0.0 early
     - +0.1 early
   * - ``host_rsp_data``
     - +0.3 hold
     - +0.2 setup
     - +0.1 setup
     - +0.7 hold
     - +0.6 setup
     - +0.5 setup
   * - ``host_rsp_error``
     - +0.0 setup
     - -0.2 hold
     - -0.2 hold
     - +0.6 setup
     - +0.2 setup
     - +0.2 setup
   * - ``host_rsp_op``
     - -0.0 hold
     - +0.1 setup
     - -0.0 hold
     - +0.5 setup
     - +0.5 setup
     - +0.3 setup
   * - ``host_rsp_ready``
     - -0.4 late
     - -0.2 early
     - -0.1 late
     - +0.1 early
     - +0.2 early
     - +0.0 early
   * - ``host_rsp_tag``
     - +0.1 hold
     - +0.2 hold
     - +0.1 hold
     - +0.5 setup
     - +0.3 setup
     - +0.2 setup
   * - ``host_rsp_valid``
     - +0.1 setup
     - +0.0 setup
     - -0.0 setup
     - +0.6 setup
     - +0.4 setup
     - +0.3 setup
   * - ``host_snp_addr``
     - +0.1 setup
     - +0.0 hold
     - -0.0 setup
     - +0.6 setup
     - +0.4 setup
     - +0.3 setup
   * - ``host_snp_id``
     - +0.1 setup
     - +0.0 setup
     - -0.0 setup
     - +0.6 setup
     - +0.4 setup
     - +0.2 setup
   * - ``host_snp_ready``
     - -0.1 late
     - -0.0 late
     - -0.2 late
     - +0.1 early
     - +0.2 early
     - -0.0 early
   * - ``host_snp_rsp_id``
     - -0.1 late
     - +0.1 late
     - +0.1 late
     - +0.3 early
     - +0.4 early
     - -0.0 early
   * - ``host_snp_rsp_ready``
     - -0.1 setup
     - -0.1 setup
     - -0.1 setup
     - +0.5 setup
     - +0.3 setup
     - +0.2 setup
   * - ``host_snp_rsp_status``
     - +0.3 late
     - +0.2 late
     - +0.2 late
     - +0.2 early
     - +0.2 early
     - +0.1 late
   * - ``host_snp_rsp_valid``
     - -0.1 late
     - +0.1 early
     - -0.2 late
     - +0.3 early
     - +0.5 early
     - -0.1 early
   * - ``host_snp_valid``
     - -0.4 setup
     - -0.3 setup
     - -0.2 setup
     - +0.1 setup
     - +0.0 setup
     - +0.1 setup
   * - ``reg_rst_n``
     - -2.9 setup
     - -5.7 setup
     - -1.1 setup
     - -2.9 setup
     - -5.7 setup
     - -1.2 setup
   * - ``scan_in``
     - +0.2 hold
     - +0.2 hold
     - +0.1 hold
     - +0.7 setup
     - +0.5 setup
     - +0.4 setup
   * - ``scan_out``
     - +0.6 late
     - +0.3 late
     - +0.1 late
     - +0.3 late
     - +0.4 early
     - +0.2 early
   * - ``sd_ack_valid``
     - -0.4 late
     - -0.3 early
     - -0.3 early
     - +0.1 early
     - +0.1 early
     - +0.1 early
   * - ``sd_req_pasid``
     - +0.3 hold
     - +0.1 hold
     - +0.1 setup
     - +0.6 setup
     - +0.5 setup
     - +0.5 setup
   * - ``sd_req_ready``
     - -0.3 early
     - -0.0 late
     - -0.2 early
     - +0.2 early
     - +0.3 early
     - +0.2 early
   * - ``sd_req_size``
     - +0.1 hold
     - +0.1 hold
     - -0.0 hold
     - +0.4 setup
     - +0.3 setup
     - +0.3 setup
   * - ``sd_req_valid``
     - -5.0 setup
     - -3.3 setup
     - -2.6 hold
     - -4.4 setup
     - -2.9 setup
     - -2.4 setup
   * - ``sd_req_vpn``
     - +0.3 hold
     - +0.1 setup
     - +0.1 setup
     - +0.5 setup
     - +0.6 setup
     - +0.4 setup

The port buffers took the long wires off the input pins (see Port isolation).
With the driver, the arcs of the ``reg_clk`` domain are within 0.36 ps and
input hold within 0.74 ps in that check, where the 1.0.1 models were up to 4.8
and 15.8 ps optimistic, so no bus needs a margin of its own for the chip's
driver.

``scan_en`` reaches both domains, so it has no input delay against either
clock. The chip must change it only while both clocks are stopped, and it must
be stable at the pin 1.0 ns before the next edge of either clock. Sign-off
times that bound in the shift mode to every ``SE`` pin (12,571 scan flops and
58 clock gates), without clock latency and with no hold check. On sign-off's
extraction of the layout, its tree has 596 buffers and inverters, 2 to 13
deep, and the latest arrival at SS is 430 ps, which leaves 501 ps of the bound
after the flops' setup. Its worst slew is 157 ps at SS against Liberty's
320 ps, and no net of it carries more than 29 fF against a limit of 92 fF
(``make scan-enable-check``, run record Scan enable in the shift mode). The placement flow times ``scan_en`` tighter, against
each domain's own clock at 40% of that clock's functional period (457 ps for
``core_clk``), which makes hold repair cover the paths into the scan inputs.

Shift mode
~~~~~~~~~~

In scan shift both clocks run at 100 MHz and every port has a 4 ns budget (see
the first table). The shift models of the way-disable level give the same port
arcs as the functional models, so only the period, the budgets and the corner
change in the margins. The table below applies the formulas above at each
corner, with that corner's reference arrivals, to the scan ports and to the
functional buses that leave the least setup or the least hold margin at some
corner. Setup has more than 5 ns to spare everywhere. Hold does not depend on
the period, and the thinnest are ``dev_req_data`` at 15.6 ps, ``csr_wdata`` at
16.7 ps and the core scan inputs at 24.2 ps, all at FF. A chip that drives
``scan_in[15:0]`` straight from its own scan flops must therefore clock them
no earlier than the block's reference register, as in functional operation.

.. Written by make port-timing (scripts/port_timing.py), not by hand.

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - clock
     - setup / hold margin, SS
     - setup / hold margin, TT
     - setup / hold margin, FF
   * - ``scan_in[15:0]``
     - 16 in
     - ``core_clk``
     - 5,549.9 / 67.6
     - 5,666.3 / 40.4
     - 5,733.1 / 24.2
   * - ``scan_out[15:0]``
     - 16 out
     - ``core_clk``
     - 5,550.4 / 170.3
     - 5,685.4 / 114.8
     - 5,753.3 / 81.9
   * - ``scan_in[16]``
     - 1 in
     - ``reg_clk``
     - 5,723.2 / 125.9
     - 5,793.7 / 88.5
     - 5,835.5 / 65.5
   * - ``scan_out[16]``
     - 1 out
     - ``reg_clk``
     - 5,551.1 / 336.2
     - 5,688.4 / 225.8
     - 5,766.3 / 161.5
   * - ``dev_req_vpn``
     - 45 in
     - ``core_clk``
     - 5,345.9 / 45.9
     - 5,527.3 / 39.9
     - 5,626.1 / 32.8
   * - ``dev_req_data``
     - 512 in
     - ``core_clk``
     - 5,528.6 / 37.8
     - 5,670.8 / 25.4
     - 5,748.3 / 15.6
   * - ``csr_wdata``
     - 16 in
     - ``reg_clk``
     - 5,753.8 / 40.8
     - 5,819.7 / 23.9
     - 5,855.5 / 16.7

Pins
----

Every signal pin lies on the die edge, on M5 on the north and south edges and
on M4 on the west and east edges. The M5 pins are 24 nm wide and 84 nm deep,
the M4 pins 84 nm deep and 24 nm tall, and neighbouring pins are at least two
tracks (96 nm) apart on every edge. Positions below are pin centres in µm from
the die's south-west corner, read from the final DEF of the run, and the LEF
abstract puts every pin at the same place and on the same layer. Within a bus
the bits are not in index order, because the pin placer put each pin on a
free track inside its region, so the chip should take each bit's position from
the abstract.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - interfaces
     - pins
     - span along the edge
   * - south
     - M5
     - device request and response
     - 1,222
     - x = 2.076 to 252.636
   * - north
     - M5
     - host request, response, snoop and snoop response
     - 1,146
     - x = 0.732 to 252.636
   * - west
     - M4
     - shootdown, register port, clocks and resets
     - 153
     - y = 0.732 to 169.212
   * - east
     - M4
     - scan
     - 35
     - y = 4.764 to 166.620

The 512-bit buses are cut into four 128-bit segments, and segment k of every
data bus on an edge, with the matching 16 bits of ``dev_req_mask``, lies
above or below data pair k. The chip should bring each segment straight to
its span, since the block's own buses run straight north and south from there.

.. list-table::
   :header-rows: 1

   * - segment
     - data pair
     - ``dev_req_data``
     - ``dev_rsp_data``
     - ``dev_req_mask``
     - ``host_req_data``
     - ``host_rsp_data``
   * - 0 (bits 127 to 0)
     - 62.316 to 109.836
     - 62.364 to 107.676
     - 66.492 to 104.604
     - 82.428 to 94.908
     - 67.644 to 105.948
     - 62.364 to 104.220
   * - 1 (bits 255 to 128)
     - 109.944 to 157.464
     - 113.724 to 157.404
     - 121.308 to 153.756
     - 109.980 to 112.188
     - 123.708 to 157.404
     - 118.140 to 157.116
   * - 2 (bits 383 to 256)
     - 157.572 to 205.092
     - 157.596 to 205.020
     - 166.332 to 198.876
     - 157.692 to 159.132
     - 169.308 to 202.140
     - 163.068 to 199.548
   * - 3 (bits 511 to 384)
     - 205.200 to 252.720
     - 221.052 to 249.756
     - 224.988 to 252.636
     - 205.212 to 206.652
     - 227.676 to 252.636
     - 224.124 to 245.340

The address, ID, opcode and handshake pins of each long edge lie west of pair
0, the 134 of the south edge between x = 2.076 and 62.268 and the 122 of the
north edge between x = 0.732 and 18.204. From west to east by first pin:

.. list-table::
   :header-rows: 1

   * - south ports
     - pins
     - x
     - north ports
     - pins
     - x
   * - ``dev_rsp_id``
     - 8
     - 2.076 to 5.532
     - ``host_snp_valid``
     - 1
     - 0.732
   * - ``dev_req_valid``
     - 1
     - 2.172
     - ``host_req_addr``
     - 46
     - 0.828 to 11.388
   * - ``dev_rsp_status``
     - 2
     - 2.268 to 5.148
     - ``host_req_tag``
     - 4
     - 4.380 to 7.644
   * - ``dev_rsp_valid``
     - 1
     - 3.996
     - ``host_snp_addr``
     - 46
     - 4.956 to 10.428
   * - ``dev_req_addr``
     - 46
     - 4.476 to 27.324
     - ``host_snp_id``
     - 4
     - 7.356 to 9.852
   * - ``dev_req_ready``
     - 1
     - 8.316
     - ``host_rsp_valid``, ``host_snp_ready``
     - 2
     - 9.468, 9.660
   * - ``dev_req_id``
     - 8
     - 9.948 to 13.500
     - ``host_snp_rsp_id``
     - 4
     - 9.948 to 11.676
   * - ``dev_req_op``
     - 2
     - 30.492 to 33.660
     - ``host_snp_rsp_status``
     - 2
     - 10.140 to 10.524
   * - ``dev_req_vpn``
     - 45
     - 56.124 to 60.348
     - ``host_snp_rsp_ready``, ``host_rsp_ready``
     - 2
     - 10.716, 10.812
   * - ``dev_req_pasid``
     - 20
     - 60.444 to 62.268
     - ``host_rsp_tag``
     - 4
     - 10.908 to 18.204
   * -
     -
     -
     - ``host_req_ready``
     - 1
     - 11.100
   * -
     -
     -
     - ``host_req_op``
     - 2
     - 11.196 to 11.772
   * -
     -
     -
     - ``host_req_valid``, ``host_rsp_error``, ``host_rsp_op``,
       ``host_snp_rsp_valid``
     - 4
     - 11.484, 11.868, 12.348, 12.444

The west edge holds, from south to north:

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - y
   * - ``csr_wdata[31:25]``, ``csr_wdata[7:3]``
     - 12
     - 0.732 to 1.788
   * - ``core_clk``
     - 1
     - 83.052
   * - ``csr_wdata[21:16]``, ``csr_wdata[14:8]``, ``csr_wdata[2:0]``
     - 16
     - 103.644 to 111.516
   * - ``csr_addr``
     - 8
     - 108.348 to 111.708
   * - ``csr_we``
     - 1
     - 112.188
   * - ``csr_rdata``
     - 32
     - 113.052 to 128.028
   * - ``reg_clk``
     - 1
     - 116.796
   * - ``sd_ack_valid``
     - 1
     - 124.188
   * - ``csr_ack``, ``csr_req``
     - 2
     - 129.084, 129.180
   * - ``reg_rst_n``
     - 1
     - 130.620
   * - ``sd_req_vpn``
     - 45
     - 136.476 to 168.060
   * - ``sd_req_pasid``
     - 20
     - 138.972 to 162.588
   * - ``sd_req_ready``
     - 1
     - 161.148
   * - ``sd_req_size``
     - 6
     - 168.156 to 168.732
   * - ``core_rst_n``
     - 1
     - 168.348
   * - ``sd_req_valid``
     - 1
     - 168.828
   * - ``csr_wdata[24:22]``, ``csr_wdata[15]``
     - 4
     - 168.924 to 169.212

The 16 ``csr_wdata`` bits at the two corners are the ones that no register
reads. On the east edge ``scan_in`` spans y = 4.764 to 166.236,
``scan_out`` y = 13.404 to 166.620, and ``scan_en`` sits at y = 74.652.

Port isolation
--------------

In release 1.0 many inputs ran a long wire from the pin to their first cell,
up to 27.6 fF in the slow model of 1.0.1. A chip's timer drives the model's
pin capacitance as one lumped load at the pin, while in the block the wire's
resistance shields part of it from the driver. The chip's driver is then read
slower into the model than into the block, and on these pins that made the
chip's reading of input hold optimistic. With a ``BUFx4_ASAP7_75t_L`` on every
input, the 1.0.1 models were up to 15.8 ps optimistic on input hold, and up
to 4.8 ps on the ``reg_clk`` arcs through the 14.0 fF on that pin. Release
1.1 puts a buffer beside each such pin, so the chip drives a short wire and
one buffer input, and the long wire is driven by the buffer inside the block,
where sign-off and the models time it.

Every data input whose pin net is over 3 fF at the slow corner, in the
flow's extraction of 1.0, gets a ``BUFx4_ASAP7_75t_L`` on a free site next to
its pin (``ECO_PIN_CAP_LIMIT`` in ``eco/eco.mk``, applied by
``eco/port_isolation.tcl``, run record Port isolation ECO). The limit comes
from the 1.0.1 models checked with the driver (run record Timing models
against sign-off), grouped by each input's pin capacitance in the slow model
with ``scripts/pin_capacitance.py`` (same record, Rule).
A data input's worst arc stayed within 0.85 ps of sign-off at SS as long as
its pin capacitance was 3 fF or less, and the error grew with the capacitance
above that. The ``csr_*`` inputs and ``reg_clk`` are left out, because their
error came from the lumped ``reg_clk`` pin. Optimism in ps:

.. list-table::
   :header-rows: 1

   * - pin capacitance, slow model (fF)
     - inputs
     - over 1 ps at SS
     - worst, SS
     - worst, TT
     - worst, FF
   * - 0 to 3
     - 713
     - 0
     - 0.85
     - 0.56
     - 0.44
   * - 3 to 4
     - 120
     - 12
     - 1.32
     - 1.03
     - 0.83
   * - 4 to 5
     - 84
     - 48
     - 1.84
     - 1.51
     - 1.30
   * - 5 to 6
     - 81
     - 75
     - 2.47
     - 2.19
     - 1.74
   * - 6 to 10
     - 207
     - 201
     - 6.39
     - 5.09
     - 3.69
   * - 10 to 30
     - 157
     - 144
     - 15.75
     - 12.04
     - 8.70

``reg_clk`` gets a ``BUFx4f_ASAP7_75t_L`` clock buffer at its pin, in front of
the root of its 1.0 tree (``clkbuf_0_reg_clk``, which stays). ``core_clk``
keeps its tree as it is, because its root buffer already sits 12 µm from the
pin and the pin carries 3.04 fF. Outputs get no buffer (see below). On the
1.0 layout the rule takes 684 data inputs and ``reg_clk``, 685 cells: 137 on
the device port, 437 on the host link, 71 on the shootdown port, 22 on the
register port, 17 on the scan inputs (``scan_en`` included) and the
``reg_clk`` clock buffer.

No cell of 1.0 moves. The ECO takes out 532 fill cells under the buffers and
places 805 new ones around them, and it routes only the 1,370 changed nets
(each pin's net, now ending at its buffer, and the buffer's new net to the
old loads) while every other wire is held as it was. The grid is unchanged.
682 of the 685 buffers are within 5.8 µm of their pin (cell centre to pin
centre, Manhattan), the ``reg_clk`` buffer at 2.5 µm. The other three serve
``scan_en``, ``scan_in[0]`` and ``scan_in[14]`` on the east edge, where the
data SRAM and its halo lie between the pins and the nearest free site, and are
16.8 to 21.9 µm away (same record, Cells added). Sign-off's frozen check
compares the port isolation level with the
1.0 DEF, and its goals hold the ECO to exactly 685 added cells, no cell
moved, removed or resized and at most 1,370 nets routed again
(``signoff/guadiana_ioc_eco.toml``). The sign-off of that level passed them
all in the release run of 1.1.

The table gives the pin capacitance that a chip sees on each input bus, as
the slow models of 1.0.1 and 1.1 state it (read with
``scripts/pin_capacitance.py``). The buffered column counts the inputs that
the rule took by the flow's extraction, which is close to the model's figure
but not the same. The 16 ``csr_wdata`` bits that no register reads have no
load and are not buffered.

.. list-table::
   :header-rows: 1

   * - inputs
     - pins
     - buffered
     - 1.0.1 (fF)
     - 1.1 (fF)
   * - ``core_clk``
     - 1
     - 0
     - 3.04
     - 3.04
   * - ``reg_clk``
     - 1
     - 1
     - 14.03
     - 1.23
   * - ``core_rst_n``
     - 1
     - 0
     - 1.93
     - 1.88
   * - ``reg_rst_n``
     - 1
     - 0
     - 0.80
     - 0.80
   * - ``dev_req_valid``
     - 1
     - 1
     - 7.50
     - 0.70
   * - ``dev_req_id``
     - 8
     - 8
     - 4.87 to 7.57
     - 0.70 to 0.87
   * - ``dev_req_op``
     - 2
     - 0
     - 0.92 to 0.93
     - 0.91 to 0.93
   * - ``dev_req_addr``
     - 46
     - 45
     - 2.65 to 9.18
     - 0.69 to 2.75
   * - ``dev_req_pasid``
     - 20
     - 1
     - 0.80 to 5.42
     - 0.78 to 2.87
   * - ``dev_req_vpn``
     - 45
     - 31
     - 0.78 to 19.86
     - 0.78 to 4.66
   * - ``dev_req_data``
     - 512
     - 40
     - 0.72 to 27.59
     - 0.70 to 4.01
   * - ``dev_req_mask``
     - 64
     - 11
     - 0.69 to 12.19
     - 0.68 to 3.34
   * - ``host_req_ready``
     - 1
     - 1
     - 8.38
     - 0.82
   * - ``host_rsp_valid``
     - 1
     - 1
     - 7.64
     - 0.82
   * - ``host_rsp_op``
     - 1
     - 1
     - 19.29
     - 0.86
   * - ``host_rsp_tag``
     - 4
     - 2
     - 1.02 to 14.56
     - 0.88 to 1.24
   * - ``host_rsp_error``
     - 1
     - 1
     - 12.34
     - 0.94
   * - ``host_rsp_data``
     - 512
     - 413
     - 0.75 to 23.47
     - 0.68 to 3.29
   * - ``host_snp_valid``
     - 1
     - 0
     - 2.35
     - 2.20
   * - ``host_snp_id``
     - 4
     - 2
     - 2.39 to 3.34
     - 0.95 to 4.05
   * - ``host_snp_addr``
     - 46
     - 15
     - 1.31 to 4.29
     - 0.78 to 4.20
   * - ``host_snp_rsp_ready``
     - 1
     - 1
     - 18.41
     - 0.91
   * - ``sd_req_valid``
     - 1
     - 1
     - 11.87
     - 0.96
   * - ``sd_req_pasid``
     - 20
     - 20
     - 7.04 to 24.93
     - 0.68 to 0.82
   * - ``sd_req_vpn``
     - 45
     - 44
     - 2.75 to 26.35
     - 0.68 to 2.76
   * - ``sd_req_size``
     - 6
     - 6
     - 13.33 to 20.01
     - 0.74 to 0.94
   * - ``csr_req``
     - 1
     - 1
     - 5.57
     - 0.71
   * - ``csr_we``
     - 1
     - 1
     - 3.11
     - 0.69
   * - ``csr_addr``
     - 8
     - 7
     - 2.95 to 3.73
     - 0.69 to 2.99
   * - ``csr_wdata``
     - 32
     - 13
     - 0.00 to 5.21
     - 0.00 to 2.97
   * - ``scan_in``
     - 17
     - 16
     - 2.38 to 22.99
     - 0.73 to 2.95
   * - ``scan_en``
     - 1
     - 1
     - 11.34
     - 2.89

Every buffered input is now between 0.68 and 2.95 fF. Some inputs without a
buffer rose, from coupling to the new routes beside them, and 12 data inputs
are now over 3 fF, the largest ``dev_req_vpn[42]`` at 4.66 fF,
``host_snp_addr[46]`` at 4.20 fF and ``host_snp_id[2]`` at 4.05 fF (read from
the 1.1 slow model). The slow model of the way-disable level gives the same
three figures, and also 12 data inputs over 3 fF. With the driver their arcs
are within 0.72 ps of sign-off, and every arc of the models within 0.93 ps, in
1.1 and in the release run of 1.2 alike (see Port timing).

The buffer adds its delay to every buffered input. The table gives the worst
input slack of each interface in sign-off, setup at SS and hold at FF, in
release 1.0.1 and 1.1 (``scripts/interface_paths.py`` on the two
sign-off runs, run record Port isolation ECO, Timing), in ps.

.. list-table::
   :header-rows: 1

   * - interface
     - setup at SS, 1.0.1
     - setup at SS, 1.1
     - hold at FF, 1.0.1
     - hold at FF, 1.1
   * - device (``dev_*``)
     - 61.6
     - 24.2
     - 10.1
     - 11.6
   * - host (``host_*``)
     - 91.2
     - 52.8
     - 7.6
     - 13.8
   * - shootdown (``sd_*``)
     - 79.4
     - 35.8
     - 42.1
     - 62.4
   * - register (``csr_*``)
     - 5,560.4
     - 5,527.8
     - 15.6
     - 15.3
   * - scan (``scan_in``)
     - 261.1
     - 230.4
     - 9.9
     - 21.3
   * - resets
     - 900.1
     - 899.4
     - no hold check
     - no hold check

Setup lost 30.7 to 43.6 ps on every interface with buffered inputs, and the
worst path of the block became ``dev_req_vpn[27]`` through its port buffer, at
+24.2 ps (+28.9 ps in 1.2, see Port timing). Hold gained on every interface
except the register port, which lost 0.3 ps. The output paths moved by 3.6 ps
at most. What this leaves to the chip on each bus is in the tables of Port
timing.

Outputs are not isolated, because the models already carry their wires. An
output's wire is driven by the block's own cell, and the model writer reads
it from sign-off's SPEF into the clock-to-output tables, to which the chip's
load is added at the pin. Every output of the 1.1 functional models
was timed against sign-off at 0.5, 20, 46 and 57 fF on the pin
(``scripts/check_view_timing.py --output-loads 0.5,20,46,57``, run record
Port isolation ECO, Outputs). Up to 20 fF every output is within 0.7 ps at
SS, TT and FF. The 178 outputs driven from 100 µm or more, with 10 to 35 fF
of wire, stay within 1.0 ps up to 57 fF, so the wire is carried correctly.
The misses are on outputs whose driving cell already sits at the pin, where
a port buffer would change nothing. The nine below are driven by a
``BUFx2_ASAP7_75t_R`` within 3.2 µm of the pin, and their late
clock-to-output reads low by up to the figures given (worst of SS, TT and
FF, in ps). Every other output stays within 2 ps up to 57 fF.

.. list-table::
   :header-rows: 1

   * - output
     - at 46 fF
     - at 57 fF
   * - ``dev_rsp_data[280]``
     - -0.01
     - +2.75
   * - ``dev_rsp_data[336]``
     - -0.01
     - +3.00
   * - ``dev_rsp_data[345]``
     - -0.02
     - +2.72
   * - ``dev_rsp_data[381]``
     - +0.03
     - +2.96
   * - ``dev_rsp_data[383]``
     - +2.23
     - +2.85
   * - ``host_req_data[59]``
     - +1.91
     - +2.46
   * - ``host_req_data[62]``
     - -0.01
     - +2.82
   * - ``host_req_data[87]``
     - 0.00
     - +2.69
   * - ``host_req_data[112]``
     - +0.03
     - +2.74

The models' table points are at 46.08 and 92.16 fF, and ``dev_rsp_data[383]``
carries 46.36 fF in all at a 46 fF load with its own wire. In the 1.0.1
models, 51 outputs of this kind read up to 6.72 ps low at 92.16 fF, which is
also their ``max_capacitance``, while at 46.08 fF every output was within
2 ps (at SS, run record Timing models against sign-off, Outputs at other
loads). That was not repeated on the 1.1 models.

The output models of 1.1 therefore hold within 2 ps up to 20 fF on every
output, and up to 46 fF on all but ``dev_rsp_data[383]``. The way disable ECO
changed no output's net (its list of changed nets in the release run of 1.2
holds none), but the outputs of the 1.2 models were checked only at the 5 fF
of ``make views-check``. A chip that loads one of the nine outputs above
beyond 20 fF should keep the margin of the table on it, and beyond 57 fF 6.7
ps, or take the output's timing from a flat run.

M7 reservation
--------------

The chip keeps a third of the M7 tracks over the block for its own routes. M7
is vertical with a 64 nm pitch, and the block reserves 20 tracks in every 60
(``M7_RESERVED_TRACKS`` and ``M7_RESERVED_PERIOD`` in ``flow/config.mk``)
across the whole height of the die. Each stripe is 1.248 µm wide and the
stripes repeat every 3.84 µm from the west edge of the die, so stripe n covers
x = 3.84n to 3.84n + 1.248 µm. On the 255 µm die that gives 67 stripes over
1,340 of the 3,984 tracks (33.6%). The block's own M7 routes use the other 40
tracks of every 60, and its grid climbs from M5 to M8 only beside the
stripes. The floorplan check (``make pnr-check``, which ``make signoff`` runs
on the final DEF) confirms the share and that no grid shape lies in a stripe.
On the routed 1.0 layout of the release run it found none of the block's
36,137 M7 signal wires and vias inside a stripe. On the way-disable level of
the release run of ``8837eed`` it found none of 36,191 (run record Release
1.2), and on the port isolation level none either (run record Port isolation
ECO, Sign-off).

In the LEF abstract M1 to M6 are obstructed over the whole die, pins included,
so the chip reaches every pin from outside the die edge. M7 is obstructed
between the stripes and left open over each stripe with one M7 spacing (32 nm)
on either side, 67 openings from x = 3.84n − 0.032 to 3.84n + 1.28 µm (the
first from the die edge). M8 is obstructed over the block's M8 straps, and M9
carries only the supply pins.

From release 1.1 the abstract's M7 obstructions carry the M7 minimum width as
their design-rule width (``LAYER M7 DESIGNRULEWIDTH 0.032 ;``), which is the
real width of every M7 shape of the block beside the stripes (its wires under
both routing rules and the M7 layer of its grid vias). Without it the detailed
router takes each M7 obstruction, 2.528 µm wide, for wide metal and keeps the
72 nm wide-metal spacing to it, which costs each stripe its two edge tracks.
With it the router keeps the 32 nm M7 spacing instead, so a chip that keeps
the obstructions on the master can use all 20 tracks of every stripe, 1,340
tracks in all, and no longer needs to give them a width of its own. In the
trial chip (``make m7-trial``, run record Detailed routing through the M7
stripes, Obstructions on the master with a design-rule width) the team's
router routed 36 of 36 and 217 of 217 nets without violations with the
obstructions on the master. The 217 nets used tracks 0 and 19 of every stripe,
and fixed wires on tracks 0, 1, 18 and 19 routed clean, where the 1.0 abstract
gave two M7 spacing markers. The same three runs on the 1.1 abstract gave the
same results. They were not repeated on the 1.2 abstract, which differs from
the 1.1 abstract (SHA-256 beginning ``867a7fe2``) only in the
threshold-implant obstructions (``LVTN`` to ``SLVTP``) under the new cells, so
its pins and routing obstructions are the ones that the trial read. OpenROAD's
detailed router has not read the new abstract, so whether it honours the width
on a master's obstruction is still open.

A chip whose global router adds obstructions of its own to a block, as
OpenROAD's FastRoute does, must still place the routing obstructions at chip
level. FastRoute gives the top routing layer every obstruction of the layer
below, and a layer between two obstructed layers their overlap, so M7
inherits the whole-die M6 obstruction, or with M8 in the range the M8 straps,
and has no capacity inside the stripes (run record Hand-off views of the
routed block, Routing to the abstract, cause). The abstract's routing
obstructions are then placed at the block's position instead of on the
master, and the M7 ones keep the design-rule width.

``flow/trial/abstract_split.py`` (also in the hand-off package) writes the
abstract without its routing obstructions and lists them in µm from the
block's origin, with the design-rule width as a sixth column where the
abstract gives one, for ``setEffectiveWidth``. In OpenROAD, for a block
placed unflipped as ``u_ioc``:

.. code-block:: tcl

   # python3 abstract_split.py --lef guadiana_ioc.lef --tech asap7_tech_1x_201209.lef \
   #   --open guadiana_ioc_open.lef --obstructions guadiana_ioc_obs.txt
   read_lef asap7_tech_1x_201209.lef
   read_lef guadiana_ioc_open.lef
   read_def chip.def
   set block [ord::get_db_block]
   set tech [ord::get_db_tech]
   set units [$tech getDbUnitsPerMicron]
   lassign [[$block findInst u_ioc] getOrigin] x0 y0
   set file [open guadiana_ioc_obs.txt]
   while { [gets $file line] >= 0 } {
     lassign $line layer x1 y1 x2 y2 width
     set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] \
       [expr { $x0 + round($x1 * $units) }] [expr { $y0 + round($y1 * $units) }] \
       [expr { $x0 + round($x2 * $units) }] [expr { $y0 + round($y2 * $units) }]]
     if { $width ne "" } {
       $obstruction setEffectiveWidth [expr { round($width * $units) }]
     }
   }
   close $file
   set_routing_layers -signal M2-M8
   global_route -guide_file chip.guide
   detailed_route -output_drc chip_drc.rpt

In the trial chip of run record Detailed routing through the M7 stripes
(``make m7-trial``), the team's router ran these commands on the 1.0
abstract, with the 32 nm width set by the script, and routed every net
without violations: 36 nets with 20
feed-throughs meant for one stripe, and 217 nets with three feed-throughs on
every stripe, edge tracks included. Every feed-through crossed the block on M7
inside the stripes, and with M2 to M7 each one stayed on a single track. Its
global router also crossed in the stripes with the obstructions left on the
master, but OpenROAD's FastRoute does not. OpenROAD's own global and
detailed routers were not run through detailed routing, and the trial chip
had no cells, no grid and 16 of the block's pins. A chip that routes over the
block should check its guides for every net meant to cross the block, and
count its wires inside each stripe when it is done.

Power
-----

The block has one supply pair, VDD and VSS, and no power domains. Its M9
straps are its supply pins, so the chip connects its grid to them on M9 or
from above.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - pitch
     - width
     - connects
   * - M9 (vertical, the pins)
     - 21 VDD from x = 11.12 to 241.52 µm, 22 VSS from x = 7.92 to
       249.84 µm (centres), each from y = 2.151 to 167.949 µm
     - 11.52 µm per net, VDD and VSS 1.6 µm apart
     - 1.6 µm
     - M8 through V8 arrays at a 114 nm cut pitch
   * - M8 (horizontal)
     - over the core, VDD and VSS in pairs
     - 10.8 µm per net, VDD and VSS 1.6 µm apart
     - 1.6 µm
     - M5 through stacks of up to eight rows of cuts at 78 nm
   * - M5 over the cells
     - VDD and VSS in pairs, 72 nm apart
     - 7.68 µm
     - 0.12 µm
     - the M1 and M2 rails
   * - M5 over the SRAMs
     - VDD and VSS in pairs
     - 2.88 µm
     - 0.12 µm
     - the SRAMs' M4 supply pins
   * - M1 and M2
     - rails under every cell row
     - 0.27 µm
     - 18 nm
     - the cells

The grid is set in ``flow/scripts/pdn.tcl``. The M5 pitch is two periods of
the M7 reservation, and the straps sit in its free part, so every strap
climbs to M8.

Static IR drop inside the block must stay under 2% of the supply on each
rail, from the M9 pins to the cells. The chip's drop from its bumps to those
pins comes on top of it, because the two drops add, so the chip must budget
its own part above the block's 2%.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - power at TT, bench workload activity
     - 79.2 mW, of which 67.9 mW in the SRAMs
   * - SRAM power assumed
     - 32 mW for the eight data macros (4 mW each) and 6 mW for the four tag
       macros (1.5 mW each), on top of the 29.9 mW that their Liberty gives
   * - static IR drop, VDD
     - 1.10% (7.67 mV)
   * - static IR drop, VSS
     - 1.21% (8.50 mV)

These are sign-off's figures for the way-disable level in the release run
of ``8837eed``, with each rail fed over its M9 pins. The 60 cells of the ECO
add 0.01 mW to the 79.20 mW of 1.1 and leave both drops as they were (79.1 mW
and 1.22% on VSS in 1.0). They are estimates, because the
SRAMs have only typical views and their power is stated per macro in the
requirements, not measured. In sign-off's
voltage maps the worst node of both rails is the ``core_clk`` root buffer at
the west edge (x = 2.86 µm, y = 92.1 µm), with the tag SRAMs next (6.93 mV
on VDD at way 3), as in 1.1.

Scan
----

Every flop is a muxed-D scan flop, and the clock gates are ICG cells whose
test enable is ``scan_en``, so every gated clock runs while shifting. There
are 17 chains. Chains 0 to 15 (``scan_in[15:0]`` to ``scan_out[15:0]``) are
clocked by ``core_clk`` and chain 16 by ``reg_clk``, and no chain crosses
between the clocks. Both clocks must therefore be pulsed while shifting, at up
to 100 MHz. In functional operation ``scan_en`` must be 0.

The shift models (``guadiana_ioc_shift_slow.lib``, ``_typ.lib`` and
``_fast.lib``) time the block as it shifts, from ``constraints/shift.sdc``,
with both clocks at 100 MHz. They carry no arc from ``scan_en`` to either
clock, because it has none: the chip applies the settle rule above instead.
The scan flops check their functional ``D`` input whatever ``SE`` is, so
the shift models time the paths that capture takes too, at the shift
period, as they did in 1.2.

The flow swaps every flop for its scan equivalent at the floorplan, stitches
the chains by location after the first global placement, with both ends of
each chain near the east edge, and stitches them again by clock leaf once the
clock tree stands. Each scan flop passes its inverted output to the next one,
so a pattern is inverted once per flop along the chain. The final order,
clock, length and inversion count of every chain are in
``4_cts_scan_chains.rpt`` among the flow's reports, and after the way disable
ECO in ``scan_chains.rpt`` in ``build/way_disable/pnr/final``. The ECO spliced
the four WAY_DISABLE flops into chain 1. In the way-disable level of the
release run the core chains hold 768 to 798 flops and chain 16 holds 65,
12,571 in all, so a full load takes about 8.0 µs at 100 MHz. In the RTL and in
the synthesised netlist the chains do not exist yet, and ``scan_out`` is tied
low.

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

Way disable
-----------

WAY_DISABLE (0x34) takes ways out of allocation, one bit per way in [11:8],
with bit 8 for way 0. No miss places a new line in a disabled way, while
lookups, snoops and drains treat the lines already there as before
(Guadiana-IOC interface, Registers). A part whose SRAM macro failed at chip
test can then run on the other ways. The tag banks are one macro per way. The
data banks are two groups of four macros, group 0 holding ways 0 and 1 and
group 1 ways 2 and 3, and each macro of a group holds its 16-byte segment of
both ways (Guadiana-IOC specification, Addresses and memories). A failed data
macro therefore takes out both ways of its group.

.. list-table::
   :header-rows: 1

   * - failed macro
     - instance
     - ways to disable
     - WAY_DISABLE value
   * - tag macro of way k
     - ``u_tag_path.g_way[k].u_bank.u_sram``
     - way k
     - 0x100, 0x200, 0x400 or 0x800 for way 0 to 3
   * - data macro of group 0 (any segment k)
     - ``g_slice[k].u_data_slice.g_group[0].u_bank.u_sram``
     - ways 0 and 1
     - 0x300
   * - data macro of group 1 (any segment k)
     - ``g_slice[k].u_data_slice.g_group[1].u_bank.u_sram``
     - ways 2 and 3
     - 0xC00

A part with several failed macros writes the OR of their values. A write that
would disable all four ways is ignored, so a part whose failures cover every
way can't be used. Software may also disable ways on a good part, for
example to run with a smaller cache.

The core reset clears WAY_DISABLE. The device port accepts a request in the
first cycle after the reset, while the register port performs no access until
31 core cycles after it, so a miss can allocate into a failed way before
software can write the register, and its line may then be read back wrong.
After every core reset, a part that needs ways disabled must therefore get no
device request until its WAY_DISABLE write has been acknowledged (``csr_ack``
high). The cache is empty after the reset, so no flush is needed then. Snoops
and shootdowns need no such hold, because they never allocate a line.

To disable ways while the block is running, software writes WAY_DISABLE and
then writes CONTROL with FLUSH set, and waits until FLUSH reads 0. From the
FLUSH write no device request issues until the flush ends, so the disabled
ways then hold no line and stay empty. Without the flush, a line already in a
disabled way stays valid and keeps hitting, because no miss evicts it. A
request accepted before the WAY_DISABLE write is acknowledged may still
allocate under the old value.

Known limitations
-----------------

- The SRAM macros (``fakeram_256x128`` and ``fakeram7_128x64``) have typical
  Liberty views only. Their arcs carry 10% derates in every corner, so the
  timing of paths through them, the IR drop and the power are estimates. The
  platform ships no GDS for them, so they are empty cells in the block's GDS,
  and sign-off's layout checks took them as black boxes with their LEF pins.
- OpenROAD's own routers have not been run through detailed routing on a
  chip over the block, so whether its detailed router honours the design-rule
  width on the master's obstructions is open (see M7 reservation).
- ``constraints/func.sdc`` and ``constraints/shift.sdc`` source sign-off's SDC
  procedures to find the reference register, so they do not stand alone. The
  hand-off SDC of each mode does, with each delay given against the clock
  alone and without the block's drivers, loads and derates. The chip must then
  place the clock as Clocks describes.
- The timing models hold ``scan_en`` at 0 in functional mode and carry no
  ``scan_en`` arc in shift mode, so the chip times its settle rule itself
  (see Scan). They include the block's own derates, so a chip derate applied to
  the block counts twice. The router warns that the models leave out
  exceptions given with ``-through`` or ``-to``, and the block's only such
  exceptions are the register-port crossing bounds between its two clocks.
- The platform has one set of extraction rules, so sign-off extracts the block
  once and times every corner on that file, and the models of all three
  corners, the typical ones included, are written on it.
- The models still lump each pin's wire into its capacitance. In the slow
  model of the way-disable level, as in 1.1, the largest input without a
  buffer carries 4.66 fF (``dev_req_vpn[42]``), and with a
  ``BUFx4_ASAP7_75t_L`` on every input every arc stays within 0.93 ps of
  sign-off in the release run of ``8837eed`` (see Port isolation and Port
  timing).
- The 1.1 output models hold within 2 ps up to 20 fF on every output and up
  to 46 fF on all but one. Nine outputs whose driving cell sits next to the
  pin read low above that, by up to 3.0 ps at 57 fF and, in the 1.0.1
  models, 6.72 ps at 92.16 fF (see Port isolation). The 1.2 models were
  checked at 5 fF only, although no output's net changed in 1.2.
- Nothing is pending in sign-off's pending list.

Hand-off
--------

``make handoff`` rebuilds the block through the same stages as ``make
signoff`` (technology set-up, synthesis, the flow to the ECO round, the check
of the 1.0 layout files against ``runs/handoff_manifest_1.0.tsv``, the port
isolation ECO and the check of its layout files against
``runs/handoff_manifest_1.1.tsv``, the reference synthesis of the patched RTL,
the way disable ECO and its abstract), writes the timing models on the
way-disable level's database and on the SPEF of that level's sign-off (``make
handoff-models``) and copies what the chip needs from
``build/way_disable/pnr/final`` and from the way-disable level's sign-off in
``build/signoff/guadiana_ioc_way_disable`` into ``build/handoff``, with a
manifest (``manifest.tsv``) of every file's size in bytes and SHA-256 sum, the
commit and command that built it, and sign-off's report and summary. The SPEF
is sign-off's extraction and the models rest on it, so the package needs a
sign-off run of the same layout. ``make handoff`` stops when sign-off's report
did not read exactly the package's DEF and GDS, or when sign-off's parasitics
differ between corners. A package is therefore rebuilt with ``make signoff``,
then ``make handoff``, then ``make handoff-check``. ``make handoff-check``
checks a package against its own ``manifest.tsv``, reads both SDC files in
OpenROAD and runs the views check on the package's own copies, with the models
of both modes, and ``make handoff-compare HANDOFF_OTHER=<folder>`` compares
two packages file by file. ``make handoff-record`` copies a checked package's
manifest to ``runs/handoff_manifest.tsv``, which holds that of release
1.3.3. The 1.3.2 manifest is kept as ``runs/handoff_manifest_1.3.2.tsv``,
the 1.3.1 manifest as ``runs/handoff_manifest_1.3.1.tsv``,
the 1.3 manifest as ``runs/handoff_manifest_1.3.tsv`` and the
1.2.1 manifest as ``runs/handoff_manifest_1.2.1.tsv``. The 1.2 manifest is
kept as ``runs/handoff_manifest_1.2.tsv``, because
``make signoff`` checks the rebuilt way-disable layout against it. The 1.1
manifest is kept as ``runs/handoff_manifest_1.1.tsv``, because the way
disable ECO starts from the layout it lists, the 1.0 manifest as
``runs/handoff_manifest_1.0.tsv``, because the port isolation ECO starts from
the layout it lists, and the 1.0.1 manifest as
``runs/handoff_manifest_1.0.1.tsv``. Release 1.0.1 shared the sums of the GDS,
DEF, netlists and abstract with 1.0, and release 1.1 changed all of them.
Release 1.2 changes them again, with the SPEF, the six models and sign-off's
report and summary, and the other 13 of its 27 files have the sums of 1.1 (the
two SDC files and everything in the package's ``flow`` folder). Release
1.2.1 keeps 16 of the 27 files of 1.2 and changes both SDC files, the six
models, the SPEF's date line and sign-off's report and summary. ``build/`` is
never committed, and ``tools/README.rst`` says which tool runs each step.

.. list-table::
   :header-rows: 1

   * - deliverable
     - in the package
     - built in and by
   * - GDS
     - ``guadiana_ioc.gds``, merged in KLayout, with the SRAMs as empty cells
     - ``build/way_disable/pnr/final``, ``make way-eco``
   * - netlist
     - ``guadiana_ioc.v``, the routed netlist with its scan chains and port
       buffers and without filler and tap cells, and ``guadiana_ioc.pg.v``,
       the same with supply connections
     - ``build/way_disable/pnr/final``, ``make way-eco``
   * - DEF
     - ``guadiana_ioc.def``, the routed and filled block
     - ``build/way_disable/pnr/final``, ``make way-eco``
   * - SPEF
     - ``guadiana_ioc.spef``, sign-off's extraction of the routed block, which
       sign-off times at SS, TT and FF alike and which serves every corner
     - ``build/signoff/guadiana_ioc_way_disable/parasitics``, ``make signoff``
   * - LEF abstract
     - ``guadiana_ioc.lef``, the outline, the pins and the obstructions
       described above, with the M7 design-rule width
     - ``build/way_disable/pnr/final``, ``make way-views``
   * - Liberty, functional mode
     - ``guadiana_ioc_slow.lib`` (SS, 0.63 V, 100 C), ``guadiana_ioc_typ.lib``
       (TT, 0.70 V, 25 C) and ``guadiana_ioc_fast.lib`` (FF, 0.77 V, 0 C)
     - ``build/models``, ``make handoff-models``
   * - Liberty, scan shift
     - ``guadiana_ioc_shift_slow.lib``, ``guadiana_ioc_shift_typ.lib`` and
       ``guadiana_ioc_shift_fast.lib``, at the same corners
     - ``build/models``, ``make handoff-models``
   * - SDC per mode
     - ``guadiana_ioc_func.sdc`` and ``guadiana_ioc_shift.sdc``, written from
       ``constraints/func.sdc`` and ``constraints/shift.sdc`` by
       ``scripts/handoff_sdc.tcl``, each naming in its header the models it
       goes with
     - ``build/handoff``, ``make handoff``
   * - chip-side route over the stripes
     - ``flow/trial/abstract_split.py``, which moves the abstract's routing
       obstructions, with their design-rule width, to a list for chip-level
       obstructions (see M7 reservation)
     - the repository
   * - sign-off
     - ``signoff/report.json``, sign-off's report of the same DEF and GDS, and
       ``signoff/summary.txt``, its summary
     - ``build/signoff/guadiana_ioc_way_disable``, ``make signoff``, the summary by
       ``make handoff``

The router writes each model in a session of its own, from the way-disable
level's routed database, sign-off's SPEF (the package's copy), only its
corner's libraries and the mode's SDC without ``set_driving_cell``. The clock
gates' ``when`` conditions are taken out of the flop libraries first, as
sign-off does, because OpenSTA passes no clock edge through a gate whose test
enable is held at 1. The typical models read the same SPEF as the others. A
second model of each mode and corner is written with ideal clocks, and
``flow/scripts/liberty_splice.py`` takes the reset pins' arcs from it: their
only bound is the 1 ns ``set_max_delay`` that ignores clock latency, so their
setup arcs must state the delay to the synchroniser plus its setup time,
without the block's insertion. ``flow/scripts/liberty_derate.py`` then puts
the derates on the clock-to-output and clock-tree arcs. The flow's first
models, written on its own SPEF, stay in ``build/pnr/final`` (``make
pnr-views``) and are not packaged.

``make signoff`` writes the models after sign-off and runs the same views
check (``make views-check``) on the way-disable level's final folder and the
models of both modes. The model timing check fails on either comparison, at
the pins or with the driver (see Port timing). In the release run of
``8837eed`` (run record Release 1.2) ``scripts/check_views.py`` passed all 12
of its checks in each mode, the abstract check all 6 of its parts, the width
of the M7 obstructions among them, and the model timing check both
comparisons in both modes at SS, TT and FF (5,076 arcs each, none optimistic
by more than 2 ps), on the final folder and again on the package's copies.
``make handoff`` then packed 27 files, 446,288,307 bytes, from the clean
checkout of ``8837eed``, and ``make handoff-check`` passed 8 of 8 on the
package. The same checks passed on the port isolation level in the release
run of ``e3bfecb`` (run record Release 1.1), and on the 1.0 layout in release
1.0.1, with 5 parts of the abstract check (run record Release 1.0.1).

The flow deliverables travel in the package's ``flow`` folder, with the
committed records of the stage margins and the correlation. The technology
set-up, ``flow/tech/make_tech.py``, reads the platform's slow-corner Liberty,
its ``config.mk`` and the locked limits, and writes the cell lists and the
layer settings into ``build/tech`` (``make tech``). The lists are committed in
``flow/tech``, and ``make tech-check`` fails when a fresh run differs from
them. The set-up only removes cells or tightens limits. It keeps every bar
of the platform and never lifts one.

.. list-table::
   :header-rows: 1

   * - output
     - what it holds
     - bring-up rule it applies
   * - ``dont_use.txt``
     - 252 cells: the platform's own bars (``*xp*``, ``*x1p*``, ``SDF*``,
       ``ICG*``), the smallest-drive buffers and inverters of each threshold
       (``HB1xp67`` to ``HB4xp67``, ``INVxp33``, ``INVxp67``), and the flops
       that have no scan twin (``DFFASRHQNx1``, ``DFFHQx4``, ``DFFLQx4``).
       ``SDF*`` and ``ICG*`` only keep the tools from choosing them, because
       the flow swaps in the scan flops itself and the RTL instantiates its
       clock gates
     - smallest-drive buffers and inverters are not used
   * - ``clock_buffers.txt``, ``clock_inverters.txt``, ``clock_gates.txt``
     - 24 buffers, 38 inverters and 20 ICG cells, RVT and LVT only, without
       any barred cell
     - clock nets use only RVT and LVT buffers, inverters and clock gates. The
       flow's clock report stops on any other cell in a clock network
   * - ``tech.mk``, ``tech.tcl``
     - the lists above as flow settings, signal layers M2 to M7 (clocks from
       M4) and ``GRID_LAYERS`` M8 and M9
     - signal routing is limited to M1 to M7, and M8 and M9 carry the grid
       only

The fitted RC table, ``flow/rc/fitted_rc.tcl``, holds the per-layer wire
resistance and capacitance (M2 to M7) that the flow uses at global route, and
the wire values it uses at placement and in the clock tree. ``make rc-fit``
fits them by least squares over every routed net, against OpenRCX extraction
of a routed DEF and the lengths that the flow's own global routes give each
net, with the vias kept at the platform's values. The committed table is the
absolute-error fit on the routed block of ``1246303`` (``6_final.def``,
SHA-256 beginning ``989b996b3a86``, as the table's header says), which the
run record RC fit and global-route correlation explains.

The stage margins hold every setup path to 80 ps of slack after placement, 50
ps after the clock tree and 25 ps after global route, and after detailed route
only to what sign-off itself requires (0 ps). The flow repairs to them
(``PLACE_SETUP_MARGIN``, ``CTS_SETUP_MARGIN`` and ``SETUP_SLACK_MARGIN`` in
``flow/config.mk``), and ``make pnr-margins`` reads each checkpoint's report in
``build/pnr/reports/asap7/guadiana_ioc/base`` and fails on a miss (run record
Stage margins).

.. list-table::
   :header-rows: 1

   * - checkpoint
     - report
     - margin
     - setup WNS in the run
   * - after placement
     - ``3_place_timing.rpt``
     - 80 ps
     - +115.8 ps
   * - after clock tree
     - ``4_cts_timing.rpt``
     - 50 ps
     - +56.9 ps
   * - after global route
     - ``5_1_grt_timing.rpt``
     - 25 ps
     - +39.9 ps
   * - after detailed route
     - ``6_final_timing.rpt``
     - 0 ps
     - +46.8 ps (sign-off of 1.0 +52.2 ps)

These checkpoints belong to the 1.0 flow, which ``make signoff`` rebuilds
unchanged, and the release run of ``8837eed`` met all four again. The port
isolation and way disable ECOs come after them. Sign-off read +24.2 ps on
the port isolation level (see Port isolation) and reads +28.9 ps on the
way-disable level (see Port timing).

The correlation record holds the global-route estimate to extraction.
``make rc-correlate`` times the 1,000 worst setup endpoints of the extracted
block again on the global routes with the fitted table, and requires 95% of
them within 5% of their extracted path delay and the two worst slacks within
15 ps. On the 1.0 layout of the run 994 of the 1,000 endpoints (99.4%) were
within 5%, and
the worst slack read +52.2 ps extracted against +39.4 ps estimated, 12.7 ps
apart (run record RC fit and global-route correlation), and the release run
of ``8837eed`` gave the same figures.
