Guadiana-IOC integration notes
==============================

Guadiana-IOC is delivered as one hard block, ``guadiana_ioc``, with a die of
255 by 170 µm on ASAP7. Its device port lies on the south edge, the host link
on the north edge, and the shootdown port, register port, clocks and resets on
the west edge. The scan ports are on the east edge. The block routes signals
on M1 to M7 only, leaves a third of the M7 tracks to the chip, and takes its
supplies on M9. What the ports do is specified in Guadiana-IOC interface, and
how the block works in Guadiana-IOC specification.

The figures below come from the release run of ``0670c5f`` (``make signoff
SIGNOFF_ARGS=--record`` from a clean checkout beside the lock, run record
Release run), or from the layout and reports that run wrote, unless another
run is named. Release 1.0.1 (``9e29f95``) rebuilt that layout byte for byte
and sign-off matched every recorded figure (run record Release 1.0.1), and
the timing models and the tables read from them are that run's. A few
figures were read in OpenSTA from the models, or from sign-off's database
and SPEF, rather than taken from sign-off's report. The text says so where
it uses them, and those readings put 20 ps edges on every input and clock pin
and 5 fF on every output unless they name the ``BUFx4_ASAP7_75t_L`` driver.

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
figures. The models are those of release 1.0.1 (``9e29f95``, on the 1.0
layout, see Hand-off). The mean is taken over sign-off's clock
arrivals at the registers in its timing facts of the run, with the block's
``BUFx4_ASAP7_75t_L`` driving the clock pin, and the constraints take the
register nearest it as their reference. ``make port-timing``
(``scripts/port_timing.py``) writes this table and those under Port timing
from the models and sign-off's facts.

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
     - 274.4 to 426.9
     - 204.6 to 320.2
     - 163.3 to 258.1
   * - ``core_clk``
     - mean at the registers
     - 318.7
     - 237.3
     - 191.6
   * - ``core_clk``
     - minimum period
     - 1,090.7
     - 861.4
     - 759.6
   * - ``reg_clk``
     - insertion, earliest to latest
     - 94.9 to 122.5
     - 74.2 to 94.1
     - 61.6 to 77.6
   * - ``reg_clk``
     - mean at the registers
     - 125.7
     - 92.9
     - 74.5
   * - ``reg_clk``
     - minimum period
     - 692.2
     - 472.2
     - 346.1

The ``reg_clk`` pin drives a long wire to its tree, so its mean depends on the
chip's driver. With a 20 ps edge at the pin instead of the ``BUFx4``, read with
sign-off's ``mean_clock_arrival`` in the flat session that ``make port-timing``
runs on sign-off's database and parasitics of the run (see Port timing), it is
104.8, 81.4 and 67.4 ps, while ``core_clk`` moves by 3.3 ps at most. Sign-off's
clock check holds every port register within 28.8 ps of the ``core_clk`` mean
at SS (5,248 registers, the latest ``u_drain_seq.range_pasid[0]`` at 347.4 ps)
and within 15.3 ps at FF, and the 60 port registers of ``reg_clk`` within
1.6 ps.

The chip's clock tree must balance its own port flops against that mean, not
against the ``core_clk`` pin. Every port budget below is counted from the clock
at the block's registers, so the chip's flops that launch into the block or
capture from it should see their edge when the block's registers do. For
``core_clk`` that is about 319 ps after the pin at SS, 237 ps at TT and 192 ps
at FF, and for ``reg_clk`` 105 to 126 ps at SS, depending on the driver. The
chip's tree builder should therefore be told that each pin has that much
insertion delay of its own, so that it reaches the pin ahead of the chip's
flops. A tree that balances the pin as an ordinary sink clocks the chip's flops
a whole mean early. That takes the mean off every output's setup budget and
adds it to every input's hold requirement, so that at FF each core input would
need its whole hold time (94 to 163 ps, see Port timing) as minimum delay on
the chip's side.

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
(40 ns), and the block needs no other initialisation. The pins reach only
their synchronisers. The constraints bound the path from each pin to its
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
     - held at 1

Setup is checked at SS (0.63 V, 100 C) and hold at FF (0.77 V, 0 C), with the
uncertainties given under Clocks. In the block's own analysis every input is
driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 5 fF, with 5%
derates on cells and wires and 10% on the SRAMs. What the block does inside
each budget is derived in Guadiana-IOC specification, Timing budget.

The tables below give each bus's worst arc as the functional models of
release 1.0.1 (``9e29f95``, on the 1.0 layout) state it. For an input
that is the setup time at SS and the hold time at FF, both against the rising
edge at the clock pin. For an output it is the latest clock-to-output at SS and
the earliest at FF, which include the insertion delay. The margins set the arcs
against the budget, with the chip's flops clocked when the reference register
is. That register's arrivals, with the block's 5% derates, were read in a flat
OpenROAD session on sign-off's database and parasitics of the run, with
``constraints/func.sdc`` and with 20 ps edges at the pins in place of its
``BUFx4_ASAP7_75t_L`` drivers, as the models are read. The register is the one
that sign-off's facts name for each clock and corner (for ``core_clk``
``u_host_tracker.host_req_addr[8]`` at SS and
``u_xlat_table.g_entry[14].pasid_q[5]`` at FF). ``make port-timing`` runs that
session as well.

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
     - 340.1
     - 253.7
     - 206.3
   * - ``core_clk``
     - early
     - 290.6
     - 218.9
     - 176.3
   * - ``reg_clk``
     - late
     - 112.1
     - 86.8
     - 71.8
   * - ``reg_clk``
     - early
     - 97.6
     - 76.1
     - 63.0

The margins are then:

- input setup: 1,142.857 − 35 − 340.1 − budget − setup at SS,
- input hold: 176.3 − 10 − hold at FF,
- output setup: 1,142.857 + 340.1 − 35 − budget − clock-to-output at SS,
- output hold: clock-to-output at FF − 176.3 − 10.

For example, ``dev_req_vpn[38]`` needs 238.01 ps of setup at SS, which leaves
1,142.857 − 35 − 340.14 − 460 − 238.01 = 69.7 ps beyond the device budget. A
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
     - 184.1
     - 112.8
     - 123.6
     - 53.6
   * - ``dev_req_id``
     - 8 in
     - 69.9
     - 94.4
     - 237.8
     - 72.0
   * - ``dev_req_op``
     - 2 in
     - 58.0
     - 128.3
     - 249.7
     - 38.0
   * - ``dev_req_addr``
     - 46 in
     - 123.0
     - 133.1
     - 184.7
     - 33.3
   * - ``dev_req_pasid``
     - 20 in
     - 215.6
     - 145.8
     - 92.1
     - 20.5
   * - ``dev_req_vpn``
     - 45 in
     - 238.0
     - 155.9
     - 69.7
     - 10.5
   * - ``dev_req_data``
     - 512 in
     - 98.7
     - 153.4
     - 209.0
     - 13.0
   * - ``dev_req_mask``
     - 64 in
     - 234.4
     - 156.6
     - 73.3
     - 9.7
   * - ``dev_req_ready``
     - 1 out
     - 646.2
     - 315.3
     - 341.8
     - 129.0
   * - ``dev_rsp_valid``
     - 1 out
     - 627.2
     - 317.9
     - 360.8
     - 131.6
   * - ``dev_rsp_id``
     - 8 out
     - 628.8
     - 299.3
     - 359.2
     - 113.0
   * - ``dev_rsp_status``
     - 2 out
     - 681.5
     - 306.4
     - 306.5
     - 120.0
   * - ``dev_rsp_data``
     - 512 out
     - 791.9
     - 238.6
     - 196.1
     - 52.3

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
     - 87.1
     - 147.0
     - 110.7
     - 19.4
   * - ``host_rsp_valid``
     - 1 in
     - 86.2
     - 145.3
     - 111.5
     - 21.1
   * - ``host_rsp_op``
     - 1 in
     - 79.9
     - 127.4
     - 117.8
     - 39.0
   * - ``host_rsp_tag``
     - 4 in
     - 80.0
     - 147.1
     - 117.8
     - 19.2
   * - ``host_rsp_error``
     - 1 in
     - −127.2
     - 146.2
     - 325.0
     - 20.2
   * - ``host_rsp_data``
     - 512 in
     - −19.5
     - 163.3
     - 217.2
     - 3.0
   * - ``host_snp_valid``
     - 1 in
     - 49.1
     - 145.0
     - 148.6
     - 21.3
   * - ``host_snp_id``
     - 4 in
     - −83.0
     - 145.9
     - 280.7
     - 20.5
   * - ``host_snp_addr``
     - 46 in
     - −70.0
     - 145.9
     - 267.7
     - 20.5
   * - ``host_snp_rsp_ready``
     - 1 in
     - 5.8
     - 148.3
     - 191.9
     - 18.1
   * - ``host_req_valid``
     - 1 out
     - 669.0
     - 322.2
     - 209.0
     - 135.9
   * - ``host_req_op``
     - 2 out
     - 695.6
     - 296.9
     - 182.4
     - 110.5
   * - ``host_req_tag``
     - 4 out
     - 646.2
     - 268.0
     - 231.8
     - 81.6
   * - ``host_req_addr``
     - 46 out
     - 675.3
     - 261.1
     - 202.7
     - 74.7
   * - ``host_req_data``
     - 512 out
     - 687.1
     - 237.9
     - 190.9
     - 51.6
   * - ``host_rsp_ready``
     - 1 out
     - 660.0
     - 304.8
     - 218.0
     - 118.5
   * - ``host_snp_ready``
     - 1 out
     - 666.3
     - 313.6
     - 211.7
     - 127.3
   * - ``host_snp_rsp_valid``
     - 1 out
     - 603.0
     - 287.9
     - 275.0
     - 101.5
   * - ``host_snp_rsp_id``
     - 4 out
     - 646.7
     - 285.4
     - 231.3
     - 99.0
   * - ``host_snp_rsp_status``
     - 2 out
     - 637.7
     - 280.5
     - 240.3
     - 94.1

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
     - 158.0
     - 126.8
     - 94.7
     - 39.5
   * - ``sd_req_pasid``
     - 20 in
     - −2.8
     - 134.0
     - 255.5
     - 32.3
   * - ``sd_req_vpn``
     - 45 in
     - 56.0
     - 118.3
     - 196.7
     - 48.0
   * - ``sd_req_size``
     - 6 in
     - 158.0
     - 117.3
     - 94.7
     - 49.1
   * - ``sd_req_ready``
     - 1 out
     - 643.1
     - 301.8
     - 289.9
     - 115.5
   * - ``sd_ack_valid``
     - 1 out
     - 624.2
     - 297.8
     - 308.8
     - 111.5

Register port (4 ns on ``reg_clk``, with a 10 ns period and the reference
register at 112.1 ps late at SS and 63.0 ps early at FF). Only the 16 bits of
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
     - 280.7
     - 31.9
     - 5,572.2
     - 21.1
   * - ``csr_we``
     - 1 in
     - 35.4
     - 30.2
     - 5,817.5
     - 22.8
   * - ``csr_addr``
     - 8 in
     - 54.3
     - 32.2
     - 5,798.7
     - 20.8
   * - ``csr_wdata``
     - 16 in
     - 56.3
     - 34.7
     - 5,796.6
     - 18.3
   * - ``csr_ack``
     - 1 out
     - 301.1
     - 136.8
     - 5,776.0
     - 63.8
   * - ``csr_rdata``
     - 32 out
     - 527.4
     - 166.4
     - 5,549.7
     - 93.4

Every interface meets its budget in these models, setup at SS and hold at FF.
The tight side is input hold at FF, where ``host_rsp_data`` keeps 3.0 ps (the
worst bit is ``host_rsp_data[76]``) and ``dev_req_mask``, ``dev_req_vpn`` and
``dev_req_data`` 10 to 13 ps. A chip whose launching flops see the clock
earlier than the block's registers must add that difference as delay on its
side of these pins.

The models carry the constraints' derates on every arc. The model writer puts
them on the input arcs, and ``flow/scripts/liberty_derate.py`` scales the
clock-to-output and clock-tree arcs by 1.05 late and 0.95 early after it (run
record Views against flat timing). The models are written on the routed
database and on sign-off's own extraction, the one file that sign-off times at
every corner, so they rest on the same parasitics as sign-off's timing. Sign-off's flat
timing of the block, with the ``BUFx4_ASAP7_75t_L`` driver at each input,
finds every port within its budget, and its worst setup slack at SS is
+52.2 ps, inside the register block.

Each port arc of the models was set against sign-off's own timing of the same
port on the routed block, measured from the clock pin with the same input
transition (the one that the ``BUFx4_ASAP7_75t_L`` makes at the pin) and the
same 5 fF load (run record Timing models against sign-off). No arc is
optimistic by more than 2 ps in either mode at any corner. The table gives the
worst optimism of each bus in ps, negative where every arc of the bus is
pessimistic, with the arc that sets it. The shift models give the same
figures to 0.01 ps apart from the reset pins, which stay pessimistic.

.. list-table::
   :header-rows: 1

   * - bus
     - SS
     - TT
     - FF
   * - ``core_clk``
     - -0.1 insertion min
     - +0.0 insertion min
     - +0.1 insertion min
   * - ``reg_clk``
     - +0.5 insertion max
     - +0.0 insertion max
     - +0.0 insertion max
   * - ``core_rst_n``
     - -8.1 setup
     - -12.5 setup
     - -3.6 setup
   * - ``csr_ack``
     - +0.2 late
     - -0.1 early
     - -0.1 early
   * - ``csr_addr``
     - -0.2 hold
     - -0.3 setup
     - +0.0 setup
   * - ``csr_rdata``
     - +0.6 late
     - +0.2 late
     - +0.2 late
   * - ``csr_req``
     - +0.1 hold
     - -0.2 hold
     - -0.1 setup
   * - ``csr_wdata``
     - +0.4 hold
     - -0.1 hold
     - +0.1 setup
   * - ``csr_we``
     - +0.0 hold
     - -0.1 setup
     - -0.1 setup
   * - ``dev_req_addr``
     - +0.3 setup
     - +0.2 hold
     - +0.1 setup
   * - ``dev_req_data``
     - +0.6 setup
     - +0.3 setup
     - +0.3 setup
   * - ``dev_req_id``
     - +0.5 setup
     - +0.1 setup
     - +0.1 setup
   * - ``dev_req_mask``
     - +0.1 hold
     - +0.1 hold
     - +0.1 hold
   * - ``dev_req_op``
     - +0.1 hold
     - +0.0 hold
     - -0.0 hold
   * - ``dev_req_pasid``
     - +0.2 hold
     - +0.1 hold
     - +0.1 setup
   * - ``dev_req_ready``
     - -0.2 late
     - -0.2 late
     - -0.1 late
   * - ``dev_req_valid``
     - +0.3 setup
     - +0.1 setup
     - -0.1 hold
   * - ``dev_req_vpn``
     - +0.3 setup
     - +0.3 hold
     - +0.1 setup
   * - ``dev_rsp_data``
     - +1.1 late
     - +0.5 late
     - +0.3 late
   * - ``dev_rsp_id``
     - +0.3 late
     - +0.2 late
     - +0.1 late
   * - ``dev_rsp_status``
     - +0.1 late
     - +0.0 late
     - +0.0 late
   * - ``dev_rsp_valid``
     - +0.1 late
     - +0.1 late
     - +0.0 late
   * - ``host_req_addr``
     - +0.1 late
     - +0.1 late
     - +0.0 late
   * - ``host_req_data``
     - +0.6 late
     - +0.3 late
     - +0.2 late
   * - ``host_req_op``
     - -0.1 late
     - +0.0 early
     - -0.1 late
   * - ``host_req_ready``
     - -0.2 hold
     - +0.0 hold
     - -0.0 hold
   * - ``host_req_tag``
     - -0.1 late
     - -0.0 late
     - -0.0 late
   * - ``host_req_valid``
     - -0.5 late
     - -0.3 late
     - -0.1 late
   * - ``host_rsp_data``
     - +1.1 setup
     - +0.5 setup
     - +0.3 setup
   * - ``host_rsp_error``
     - +0.0 setup
     - -0.0 setup
     - -0.1 setup
   * - ``host_rsp_op``
     - +0.1 setup
     - +0.1 setup
     - +0.0 hold
   * - ``host_rsp_ready``
     - -0.4 late
     - -0.2 early
     - -0.1 late
   * - ``host_rsp_tag``
     - +0.3 setup
     - +0.1 hold
     - +0.0 hold
   * - ``host_rsp_valid``
     - +0.3 setup
     - +0.0 setup
     - -0.2 setup
   * - ``host_snp_addr``
     - +0.0 setup
     - +0.0 hold
     - -0.0 setup
   * - ``host_snp_id``
     - +0.0 setup
     - -0.0 setup
     - -0.0 setup
   * - ``host_snp_ready``
     - -0.0 late
     - +0.0 late
     - -0.2 late
   * - ``host_snp_rsp_id``
     - -0.0 late
     - +0.1 late
     - +0.1 late
   * - ``host_snp_rsp_ready``
     - -0.1 setup
     - -0.0 setup
     - -0.1 setup
   * - ``host_snp_rsp_status``
     - +0.3 late
     - +0.2 late
     - +0.2 late
   * - ``host_snp_rsp_valid``
     - -0.1 late
     - +0.1 early
     - -0.2 late
   * - ``host_snp_valid``
     - -0.4 setup
     - -0.3 setup
     - -0.2 setup
   * - ``reg_rst_n``
     - -2.9 setup
     - -5.7 setup
     - -1.1 setup
   * - ``scan_in``
     - +0.4 setup
     - +0.3 setup
     - +0.3 setup
   * - ``scan_out``
     - +0.6 late
     - +0.2 late
     - +0.1 late
   * - ``sd_ack_valid``
     - -0.4 late
     - -0.3 late
     - -0.3 early
   * - ``sd_req_pasid``
     - +0.5 setup
     - +0.2 setup
     - +0.2 setup
   * - ``sd_req_ready``
     - -0.4 early
     - -0.0 late
     - -0.2 early
   * - ``sd_req_size``
     - -0.0 hold
     - +0.1 hold
     - -0.0 setup
   * - ``sd_req_valid``
     - -4.9 setup
     - -3.0 setup
     - -2.5 setup
   * - ``sd_req_vpn``
     - +0.5 setup
     - +0.3 setup
     - +0.2 setup

A chip's timer drives the model's pin capacitance as one lumped load, while
the block's real pin wire shields part of it from the driver. On the pins
with a long wire before the first cell (5.4 to 27.6 fF in the slow model), and
on ``reg_clk`` (14.0 fF), a ``BUFx4_ASAP7_75t_L`` driver is therefore read
slower into the model than into the block. That makes the chip's reading of
input hold, and of everything timed from ``reg_clk``, optimistic. The buses
below were more than 2 ps optimistic with that driver on every input (same
record, second comparison), in ps. A chip should keep this much margin on
them, or time them with a driver model that sees the wire. The other buses
stay within 2 ps.

.. list-table::
   :header-rows: 1

   * - bus
     - SS
     - TT
     - FF
   * - ``reg_clk``
     - +4.7 insertion min
     - +4.2 insertion min
     - +3.5 insertion min
   * - ``csr_ack``
     - +4.7 early
     - +4.1 early
     - +3.4 early
   * - ``csr_addr``
     - +4.4 setup
     - +3.6 setup
     - +3.3 setup
   * - ``csr_rdata``
     - +4.8 early
     - +4.3 early
     - +3.6 early
   * - ``csr_req``
     - +3.0 setup
     - +2.4 setup
     - +2.3 setup
   * - ``csr_wdata``
     - +4.4 setup
     - +3.6 setup
     - +3.3 setup
   * - ``csr_we``
     - +4.2 setup
     - +3.7 setup
     - +3.1 setup
   * - ``dev_req_addr``
     - +3.1 hold
     - +3.0 hold
     - +2.7 hold
   * - ``dev_req_data``
     - +13.0 hold
     - +10.2 hold
     - +7.8 hold
   * - ``dev_req_id``
     - +2.5 hold
     - +2.2 hold
     - +1.7 hold
   * - ``dev_req_mask``
     - +3.9 hold
     - +3.8 hold
     - +3.4 hold
   * - ``dev_req_vpn``
     - +8.0 hold
     - +6.7 hold
     - +5.4 hold
   * - ``host_rsp_data``
     - +10.9 hold
     - +8.9 hold
     - +7.1 hold
   * - ``host_rsp_error``
     - +6.2 hold
     - +5.3 hold
     - +4.4 hold
   * - ``host_rsp_op``
     - +5.6 hold
     - +4.8 hold
     - +4.0 hold
   * - ``host_rsp_tag``
     - +4.3 hold
     - +3.8 hold
     - +3.0 hold
   * - ``host_snp_rsp_ready``
     - +5.3 hold
     - +5.1 hold
     - +4.2 hold
   * - ``scan_in``
     - +14.0 hold
     - +10.6 hold
     - +8.2 hold
   * - ``scan_out``
     - +4.3 early
     - +3.8 early
     - +3.4 early
   * - ``sd_req_pasid``
     - +14.8 hold
     - +11.1 hold
     - +8.1 hold
   * - ``sd_req_size``
     - +7.0 hold
     - +7.3 hold
     - +5.3 hold
   * - ``sd_req_vpn``
     - +15.8 hold
     - +12.0 hold
     - +8.7 hold

``scan_en`` is held by case analysis in both sign-off modes and in both sets
of models, so its own transitions are not timed there. The chip must change it
only while the clocks are quiet long enough for it to settle across the block
(12,567 scan flops and the clock gates' test enables). The placement flow times
it against each domain's own clock, ``core_clk`` for the sixteen core chains
and ``reg_clk`` for chain 16, with 40% of the period, which makes hold repair
cover the paths into the scan inputs.

Shift mode
~~~~~~~~~~

In scan shift both clocks run at 100 MHz and every port has a 4 ns budget (see
the first table). The shift models of release 1.0.1 (``9e29f95``, on the 1.0
layout) give the same port arcs as the functional models, so only
the period, the budgets and the corner change in the margins. The table below
applies the formulas above at each corner, with that corner's reference
arrivals, to the scan ports and to the functional buses that leave the least
setup or the least hold margin at some corner. Setup has more than 5 ns to
spare everywhere. Hold does not depend on the period, and the thinnest are
``host_rsp_data`` at 3.0 ps and the core scan inputs at 7.5 ps, both at FF. A
chip that drives ``scan_in[15:0]`` straight from its own scan flops must
therefore clock them no earlier than the block's reference register, as in
functional operation.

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
     - 5,616.2 / 13.6
     - 5,708.5 / 13.6
     - 5,762.3 / 7.5
   * - ``scan_out[15:0]``
     - 16 out
     - ``core_clk``
     - 5,552.2 / 174.1
     - 5,685.2 / 115.6
     - 5,754.6 / 83.7
   * - ``scan_in[16]``
     - 1 in
     - ``reg_clk``
     - 5,781.2 / 83.7
     - 5,831.0 / 61.5
     - 5,863.0 / 45.4
   * - ``scan_out[16]``
     - 1 out
     - ``reg_clk``
     - 5,554.8 / 333.6
     - 5,690.0 / 223.9
     - 5,767.0 / 160.6
   * - ``dev_req_vpn``
     - 45 in
     - ``core_clk``
     - 5,386.8 / 10.0
     - 5,555.9 / 14.2
     - 5,647.4 / 10.5
   * - ``host_rsp_data``
     - 512 in
     - ``core_clk``
     - 5,644.4 / 8.4
     - 5,738.8 / 11.4
     - 5,791.8 / 3.0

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
On the routed layout of the run it found none of the block's 36,137 M7 signal
wires and vias inside a stripe.

In the LEF abstract M1 to M6 are obstructed over the whole die, pins included,
so the chip reaches every pin from outside the die edge. M7 is obstructed
between the stripes and left open over each stripe with one M7 spacing (32 nm)
on either side, 67 openings from x = 3.84n − 0.032 to 3.84n + 1.28 µm (the
first from the die edge). M8 is obstructed over the block's M8 straps, and M9
carries only the supply pins.

Two settings on the chip's side are needed before its router can use all 20
tracks of every stripe. First, OpenROAD's global router adds obstructions of
its own to a block: the top routing layer takes every obstruction of the layer
below, and a layer between two obstructed layers takes their overlap. M7 then
inherits the whole-die M6 obstruction, or with M8 in the range the M8 straps,
and has no capacity inside the stripes (run record Hand-off views of the
routed block, Routing to the abstract, cause). The abstract's routing
obstructions must therefore be placed as chip-level obstructions at the
block's position instead of on the master. Second, the detailed router takes
each M7 obstruction, 2.528 µm wide, for wide metal and keeps the 72 nm
wide-metal spacing to it, which costs each stripe its two edge tracks. The
block's own M7 shapes beside the stripes are all 32 nm wide (its wires under
both routing rules and the M7 layer of its grid vias), so the chip-level M7
obstructions should get a design-rule width of 32 nm. The abstract itself
carries no design-rule width, so a chip that keeps the obstructions on the
master can use only tracks 1 to 18 of a stripe, 1,207 tracks in all.

``flow/trial/abstract_split.py`` (also in the hand-off package) writes the
abstract without its routing obstructions and lists them in µm from the
block's origin. In OpenROAD, for a block placed unflipped as ``u_ioc``:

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
     lassign $line layer x1 y1 x2 y2
     set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] \
       [expr { $x0 + round($x1 * $units) }] [expr { $y0 + round($y1 * $units) }] \
       [expr { $x0 + round($x2 * $units) }] [expr { $y0 + round($y2 * $units) }]]
     if { $layer eq "M7" } {
       $obstruction setEffectiveWidth [expr { round(0.032 * $units) }]
     }
   }
   close $file
   set_routing_layers -signal M2-M8
   global_route -guide_file chip.guide
   detailed_route -output_drc chip_drc.rpt

In the trial chip of run record Detailed routing through the M7 stripes
(``make m7-trial``), the team's router ran these commands on the release
abstract and routed every net without violations: 36 nets with 20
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
     - 79.1 mW, of which 67.9 mW in the SRAMs
   * - SRAM power assumed
     - 32 mW for the eight data macros (4 mW each) and 6 mW for the four tag
       macros (1.5 mW each), on top of the 29.9 mW that their Liberty gives
   * - static IR drop, VDD
     - 1.10% (7.67 mV)
   * - static IR drop, VSS
     - 1.22% (8.51 mV)

These are sign-off's figures for the run, with each rail fed over its M9
pins. They are estimates, because the SRAMs have only typical views and their
power is stated per macro in the requirements, not measured. In sign-off's
voltage maps the worst node of both rails is the ``core_clk`` root buffer at
the west edge (x = 2.86 µm, y = 92.1 µm), with the tag SRAMs next (6.93 mV
on VDD at way 3).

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
with both clocks at 100 MHz and ``scan_en`` held at 1. Held at 1, every flop
loads its scan input and every clock gate is open, so both clocks reach every
flop on each pulse, and the models hold only while the chip keeps ``scan_en``
high for the whole load and unload. Their port arcs came out equal to those of
the functional models (within 0.3 ps), so the two sets differ in the budgets
of each mode's SDC and not in the arcs (Port timing, Shift mode).

The flow swaps every flop for its scan equivalent at the floorplan, stitches
the chains by location after the first global placement, with both ends of
each chain near the east edge, and stitches them again by clock leaf once the
clock tree stands. Each scan flop passes its inverted output to the next one,
so a pattern is inverted once per flop along the chain. The final order,
clock, length and inversion count of every chain are in
``4_cts_scan_chains.rpt`` among the flow's reports. In the run the core
chains hold 768 to 794 flops and chain 16 holds 65, 12,567 in all, so a full
load takes about 7.9 µs at 100 MHz. In the RTL and in the synthesised
netlist the chains do not exist yet, and ``scan_out`` is tied low.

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

Known limitations
-----------------

- The SRAM macros (``fakeram_256x128`` and ``fakeram7_128x64``) have typical
  Liberty views only. Their arcs carry 10% derates in every corner, so the
  timing of paths through them, the IR drop and the power are estimates. The
  platform ships no GDS for them, so they are empty cells in the block's GDS,
  and sign-off's layout checks took them as black boxes with their LEF pins.
- The abstract keeps the 1.0 obstructions, which carry no design-rule width.
  The chip reaches all 20 tracks of a stripe only with the obstructions
  placed at chip level as M7 reservation shows, and OpenROAD's FastRoute and
  detailed router have not been run on such a chip.
- ``constraints/func.sdc`` and ``constraints/shift.sdc`` source sign-off's SDC
  procedures to find the reference register, so they do not stand alone. The
  hand-off SDC of each mode does, with each delay given against the clock
  alone and without the block's drivers, loads and derates. The chip must then
  place the clock as Clocks describes.
- The timing models hold ``scan_en`` at 0 in functional mode and at 1 in
  shift mode, so it has no arcs and the change between the modes is not
  modelled. They include the block's own derates, so a chip derate applied to
  the block counts twice. The router warns that the models leave out
  exceptions given with ``-through`` or ``-to``, and the block's only such
  exceptions are the register-port crossing bounds between its two clocks.
- The platform has one set of extraction rules, so sign-off extracts the block
  once and times every corner on that file, and the models of all three
  corners, the typical ones included, are written on it.
- Input hold at FF is thin on the wide host and device inputs (see Port
  timing).
- The models lump each pin's wire into its capacitance, so a chip's driver is
  read slower into them than into the block. With a ``BUFx4_ASAP7_75t_L`` on
  every input that makes input hold up to 15.8 ps optimistic at SS and
  8.7 ps at FF on 259 inputs with long pin wires, and the ``reg_clk`` arcs
  up to 4.8 ps. Port timing lists the margin to keep on each bus.
- Nothing is pending in sign-off's pending list.

Hand-off
--------

``make handoff`` rebuilds the block through the same stages as
``make signoff`` (technology set-up, synthesis, the flow to the ECO round and
the abstract), writes the timing models (``make handoff-models``) and copies
what the chip needs into ``build/handoff``, with a manifest
(``manifest.tsv``) of every file's size in bytes and SHA-256 sum, the commit
and command that built it, and sign-off's report and summary. The SPEF is
sign-off's extraction and the models rest on it, so the package needs a
sign-off run of the same layout. ``make handoff`` stops when sign-off's report
did not read exactly the package's DEF and GDS, or when sign-off's parasitics
differ between corners. A package is therefore rebuilt with ``make signoff``,
then ``make handoff``, then ``make handoff-check``. ``make handoff-check``
checks a package against its own ``manifest.tsv``, reads both SDC files in
OpenROAD and runs the views check on the package's own copies, with the
models of both modes, and ``make handoff-compare HANDOFF_OTHER=<folder>``
compares two packages file by file. The manifest of release 1.0.1's package
is committed as ``runs/handoff_manifest.tsv`` (``make handoff-record`` copies
it there after the check) and that of 1.0 as
``runs/handoff_manifest_1.0.tsv``, so the sums of a package built later can be
set against them. The two share the sums of the GDS, DEF, netlists and
abstract. ``build/`` is never committed, and ``tools/README.rst`` says which
tool runs each step.

.. list-table::
   :header-rows: 1

   * - deliverable
     - in the package
     - built in and by
   * - GDS
     - ``guadiana_ioc.gds``, merged in KLayout, with the SRAMs as empty cells
     - ``build/pnr/final``, ``make pnr-eco``
   * - netlist
     - ``guadiana_ioc.v``, the routed netlist with its scan chains and
       without filler and tap cells, and ``guadiana_ioc.pg.v``, the same with
       supply connections
     - ``build/pnr/final``, ``make pnr-eco``
   * - DEF
     - ``guadiana_ioc.def``, the routed and filled block
     - ``build/pnr/final``, ``make pnr-eco``
   * - SPEF
     - ``guadiana_ioc.spef``, sign-off's extraction of the routed block, which
       sign-off times at SS, TT and FF alike and which serves every corner
     - ``build/signoff/guadiana_ioc/parasitics``, ``make signoff``
   * - LEF abstract
     - ``guadiana_ioc.lef``, the outline, the pins and the obstructions
       described above
     - ``build/pnr/final``, ``make pnr-views``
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
       obstructions to a list for chip-level obstructions (see M7
       reservation)
     - the repository
   * - sign-off
     - ``signoff/report.json``, sign-off's report of the same DEF and GDS, and
       ``signoff/summary.txt``, its summary
     - ``build/signoff/guadiana_ioc``, ``make signoff``, the summary by
       ``make handoff``

The router writes each model in a session of its own, from the routed
database, sign-off's SPEF (the package's copy), only its corner's libraries
and the mode's SDC without ``set_driving_cell``. The clock gates' ``when`` conditions are taken
out of the flop libraries first, as sign-off does, because OpenSTA passes no
clock edge through a gate whose test enable is held at 1. The typical models
read the same SPEF as the others. A second model of each mode and corner is
written with ideal clocks, and ``flow/scripts/liberty_splice.py`` takes the
reset pins' arcs from it: their only bound is the 1 ns ``set_max_delay`` that
ignores clock latency, so their setup arcs must state the delay to the
synchroniser plus its setup time, without the block's insertion.
``flow/scripts/liberty_derate.py`` then puts the derates on the
clock-to-output and clock-tree arcs. The flow's first
models, written on its own SPEF, stay in ``build/pnr/final`` (``make
pnr-views``) and are not packaged.

``make signoff`` writes the models after sign-off and runs the same views
check (``make views-check``) on the final folder and the models of both modes.
In the run of release 1.0.1 (``9e29f95``, on the 1.0 layout),
``scripts/check_views.py`` passed all 12 of its checks in each mode, the
abstract check all 5 and the model timing check every mode and corner, both
on the final folder and on the package's own copies (run record Release
1.0.1).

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
     - +46.8 ps (sign-off +52.2 ps)

The correlation record holds the global-route estimate to extraction.
``make rc-correlate`` times the 1,000 worst setup endpoints of the extracted
block again on the global routes with the fitted table, and requires 95% of
them within 5% of their extracted path delay and the two worst slacks within
15 ps. On the run 994 of the 1,000 endpoints (99.4%) were within 5%, and
the worst slack read +52.2 ps extracted against +39.4 ps estimated, 12.7 ps
apart (run record RC fit and global-route correlation).
