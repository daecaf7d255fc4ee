Timing models against sign-off
==============================

A chip times the block through its Liberty models, so every port arc of a
model must be at least as pessimistic as sign-off's own timing of the routed
block. ``scripts/check_view_timing.py`` compares the two at the block's pins,
with the same input transition and the same 5 fF output load on both sides,
in both modes and at every corner. It fails on any arc that is optimistic by
more than 2 ps. It makes the same comparison with the mode SDC's
``BUFx4_ASAP7_75t_L`` driver on every input, which adds what a chip pays for
driving the model's lumped pin capacitance instead of the real wire. The runs
below only reported that comparison, and it now fails the check as well
(section Judged with the driver, and outputs at other loads).

We ran the check against sign-off's output of the release run of ``0670c5f``
on three sets of models.

=========  =============================================  ===========  ===================
set        models                                         modes        slow model SHA-256
=========  =============================================  ===========  ===================
1.0        release package of ``0670c5f``                 func         as packaged
SPEF       written from sign-off's SPEF                   func, shift  ``352d35276b31...``
reset fix  as SPEF, reset arcs written with ideal clocks  func, shift  ``208eab5cec09...``
=========  =============================================  ===========  ===================

At the pins, the 1.0 models fail on 1,611 arcs at SS, the SPEF models fail
only on the two reset pins, and the reset fix models pass in both modes at
every corner, with a worst arc of +1.1 ps. The models of release 1.0.1
(``9e29f95``) are byte-identical to the reset fix set, and the check passed
on them in that run's ``make signoff`` against its own sign-off (run record
Release 1.0.1). With the driver, the reset fix
models are still over 2 ps on 321 arcs at SS, all on pins with a long wire
before the first cell.

Method
------

The reference is a flat OpenROAD session for each mode and corner. It reads
sign-off's libraries (the list in sign-off's ``timing/<mode>/<corner>/sta.tcl``),
``layout/final.odb`` and ``parasitics/<corner>.spef``, then the mode's SDC
with ``::clock_tree_built`` set, so that the port budgets count from the
reference register that sign-off picks. The clocks are propagated, the
analysis is on-chip variation, recovery, removal and clock gating checks are
on, and the SPEF is read a second time after the constraints, as in
sign-off. Every input has the SDC's ``BUFx4_ASAP7_75t_L`` driver and every
output 5 fF.

Before any figure is taken, this session is held to sign-off's facts. Every
``slack`` line of sign-off's ``sta.tsv`` that has a port as startpoint or
endpoint is looked up by path type, endpoint and startpoint, every ``sink``
line is compared with the mean of our early and late arrival at that pin,
and the reference registers must be the same pins. Sign-off prints these in
ns to six decimals, so a tolerance of 0.001 ps is allowed. All six sessions
pass with a largest difference of 0.0005 ps.

=====  ======  ===========  ===========  ====================================================
mode   corner  port slacks  clock sinks  reference register of ``core_clk``
=====  ======  ===========  ===========  ====================================================
func   SS      10,464       12,567       ``u_host_tracker.host_req_addr[8]$_DFF_P_``
func   TT      10,515       12,567       ``u_dev_port.dev_rsp_data[44]$_DFF_P_``
func   FF      10,506       12,567       ``u_xlat_table.g_entry[14].pasid_q[5]$_DFF_P_``
shift  SS      10,532       12,567       as ``func``
shift  TT      10,521       12,567       as ``func``
shift  FF      10,506       12,567       as ``func``
=====  ======  ===========  ===========  ====================================================

At the pins
~~~~~~~~~~~

The transition at each pin comes from this anchored session. OpenSTA places
an input's driving cell at the port, so the port's vertex is the driver's
output and its slew is the ``BUFx4_ASAP7_75t_L`` output slew into the port
net's RC load, at the near end of the wire. The check reads it on every input
and clock port, rise and fall, early and late. At SS the late rising
transition is 17.9 ps on ``core_clk`` and 53.8 ps on ``reg_clk``, and the
other inputs see 11.6 to 98.5 ps (the larger of the late rise and fall).

A second flat session then reads the same files and settings, except that
the SDC's ``set_driving_cell`` is skipped and every input and clock port gets
those four transitions with ``set_input_transition``. The driver has to be
skipped because OpenSTA keeps a driving cell over a later
``set_input_transition``. Each model is timed in a wrapper, a top that
instantiates the model cell with every pin wired to a top port. The wrapper
reads the integration SDC that ``scripts/handoff_sdc.tcl`` makes from the
mode's SDC, so the budgets count from the clock and no derate is applied a
second time, and it gets the same ``set_input_transition`` values and 5 fF
on every output. The check confirms that both sessions see the transitions
to 0.001 ps and that the wrapper's clock arrivals and input delays at the
model's pins are zero.

With no driver the clock reaches the clock pin at its source time, so every
figure counts from the clock pin. For each port and edge, in ps:

- setup = T - u_setup - R_max,
- hold = R_min - u_hold,
- clock-to-output late = A_max, and early = A_min,
- insertion max = latest sink arrival, and min = earliest sink arrival.

T is the period, u the clock uncertainty, R the required time at the input
port (its arrival plus its slack) and A the arrival at the output port.
Setup and hold take the larger of rise and fall, the late arc the later and
the early arc the earlier. The sinks are exactly those of sign-off's ``sink``
lines, and the model's insertion is read from its clock tree tables at the
pin transition.

The resets ``core_rst_n`` and ``reg_rst_n`` have no input delay and no hold
check, only ``set_max_delay 1000 -ignore_clock_latency`` from the pin, which
the integration SDC keeps. OpenSTA then requires the data at the
synchroniser's D by 1000 ps less its setup time, with no clock latency or
uncertainty, so 1000 - R_max is the delay from the pin to D plus the setup.
That is the reference, and 1000 ps less it is what the bound leaves to the
chip. In the wrapper the same figure is the model's setup arc at the pin
transition. A ``report_checks`` of ``core_rst_n`` at SS, in an exploratory session set
up as the anchored one (``build/viewtime2/explore``, with the driver, so the
port's line carries the driver's 3.4 ps), reads:

.. code-block:: text

   Startpoint: core_rst_n (input port)
   Endpoint: u_core_reset_sync.first_stage$_DFF_P_
      1.927   15.104    3.429    3.429 v core_rst_n (in)
      2.032   34.702   24.789   64.527 ^ _088361_/Y (INVx1_ASAP7_75t_R)
              34.724    0.535   65.062 ^ u_core_reset_sync.first_stage$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                     1000.000 1000.000   max_delay
                      -34.824  965.176   library setup time
                               900.113   slack (MET)

With the driver
~~~~~~~~~~~~~~~

The second comparison is the earlier method, with the driver on every input
of both the anchored session and the wrapper. The timer lumps an input's
driving cell with the wire, so the port's own times count from the driver's
input, and the driver's delay into the flat net cannot be split from the
block's wire. Both sessions are therefore read from the clock's source and
each driver's input, and the wrapper's driver delays are added at the
model's pins:

- setup = T + c_early - u_setup - (R_max + d),
- hold = (R_min + d) - c_late - u_hold,
- clock-to-output late = A_max - c_late, and early = A_min - c_early,
- insertion max = latest sink arrival - c_late, and min = earliest sink arrival - c_early,
- reset setup = 1000 - (R_max + d).

Here d is the wrapper's driver delay on that input (arrival at the model pin
less arrival at the port) and c the wrapper's rising clock arrival at the
model's clock pin. In the runs of this and the next section, this
comparison decided the exit status only with ``--bound-with-driver``, which
is now the default.

Verdict
~~~~~~~

A model is optimistic when its setup, hold, late clock-to-output or maximum
insertion is smaller than the reference, or its early clock-to-output or
minimum insertion larger. Both the early and the late arcs of each model are
compared with the same corner's reference (slow with SS, typical with TT,
fast with FF). ``scan_en`` is held by case analysis in both modes and is
listed as held, and the 16 bits of ``csr_wdata`` that drive nothing have no
arc in either. The check exits non-zero on any arc at the pins that is
optimistic by more than 2 ps, on a failed anchoring, on a pin transition
that differs or a wrapper that is not at zero at the pins, and on a missing
file, an unparsed line or missing section, a session that does not finish,
or a port found on one side only. Its TSV report lists every arc of both
comparisons, with a column naming the comparison, and it writes each per-bus
table as an RST fragment.

Results
-------

Arcs optimistic by more than 2 ps, out of 5,076 in each mode and corner:

=========  ===============  ===========  =====  =====  ===
set        comparison       modes        SS     TT     FF
=========  ===============  ===========  =====  =====  ===
1.0        at the pins      func         1,611  1,156  732
1.0        with the driver  func         1,748  1,329  937
SPEF       at the pins      func, shift  2      2      2
SPEF       with the driver  func, shift  323    296    249
reset fix  at the pins      func, shift  0      0      0
reset fix  with the driver  func, shift  321    294    247
=========  ===============  ===========  =====  =====  ===

The 1.0 models fail at the pins, as they must. Apart from the resets
(``core_rst_n`` +289.0 ps at SS), their worst arc is the early
clock-to-output of ``host_snp_rsp_status[0]``, +20.4 ps at SS.

The SPEF models are within 2 ps at the pins on every arc except the setup
arcs of the two resets. Those arcs are written against the clock pin with
the block's tree delay taken off, which the integration SDC's
``-ignore_clock_latency`` bound does not add back. The reset fix models
write them from a session with ideal clocks, as data delay plus setup, and
are then pessimistic by 8.1 and 2.9 ps at SS. Every other figure of the
two sets is identical. The reset setup figures in functional mode at SS, in
ps:

==============  =========  =======  =======  =========
pin             reference  1.0      SPEF     reset fix
==============  =========  =======  =======  =========
``core_rst_n``  97.06      -191.98  -195.01  105.16
``reg_rst_n``   78.50      -20.09   -21.23   81.36
==============  =========  =======  =======  =========

The worst arc of the reset fix models at the pins is +1.07 ps, on the late
clock-to-output of ``dev_rsp_data[501]`` at SS, followed by the setup of
``host_rsp_data[35]`` (+1.05 ps). The shift models give the functional
figures to 0.01 ps, apart from the reset arcs (``reg_rst_n`` -2.1 ps at TT in
shift mode against -5.7 ps in functional mode). The maximum insertion of
``core_clk`` is pessimistic by 59.4 ps at SS, because the model's tree arc
includes the SRAM clock pins, which sign-off's sinks leave out.

Worst optimism of each bus at the pins in ps (negative where every arc of
the bus is pessimistic), with the arc that sets it. The first column is the
1.0 models, the others the reset fix models.

=======================  ==================  ==================  ==================  ==================  ==================  ==================  ==================
bus                      1.0, func SS        func SS             func TT             func FF             shift SS            shift TT            shift FF
=======================  ==================  ==================  ==================  ==================  ==================  ==================  ==================
``core_clk``             +4.0 insertion min  -0.1 insertion min  +0.0 insertion min  +0.1 insertion min  -0.1 insertion min  +0.0 insertion min  +0.1 insertion min
``reg_clk``              +1.2 insertion max  +0.5 insertion max  +0.0 insertion max  +0.0 insertion max  +0.5 insertion max  +0.0 insertion max  +0.0 insertion max
``core_rst_n``           +289.0 setup        -8.1 setup          -12.5 setup         -3.6 setup          -8.1 setup          -12.5 setup         -3.5 setup
``csr_ack``              +0.6 early          +0.2 late           -0.1 early          -0.1 early          +0.2 late           -0.1 early          -0.1 early
``csr_addr``             +4.3 hold           -0.2 hold           -0.3 setup          +0.0 setup          -0.2 hold           -0.3 setup          +0.0 setup
``csr_rdata``            +19.6 early         +0.6 late           +0.2 late           +0.2 late           +0.6 late           +0.2 late           +0.2 late
``csr_req``              +1.6 hold           +0.1 hold           -0.2 hold           -0.1 setup          +0.1 hold           -0.2 hold           -0.1 setup
``csr_wdata``            +4.3 hold           +0.4 hold           -0.1 hold           +0.1 setup          +0.4 hold           -0.1 hold           +0.1 setup
``csr_we``               +1.7 hold           +0.0 hold           -0.1 setup          -0.1 setup          +0.0 hold           -0.1 setup          -0.1 setup
``dev_req_addr``         +11.3 hold          +0.3 setup          +0.2 hold           +0.1 setup          +0.3 setup          +0.2 hold           +0.1 setup
``dev_req_data``         +9.3 hold           +0.6 setup          +0.3 setup          +0.3 setup          +0.6 setup          +0.3 setup          +0.3 setup
``dev_req_id``           +11.7 hold          +0.5 setup          +0.1 setup          +0.1 setup          +0.5 setup          +0.1 setup          +0.1 setup
``dev_req_mask``         +10.6 hold          +0.1 hold           +0.1 hold           +0.1 hold           +0.1 hold           +0.1 hold           +0.1 hold
``dev_req_op``           +7.0 hold           +0.1 hold           +0.0 hold           -0.0 hold           +0.1 hold           +0.0 hold           -0.0 hold
``dev_req_pasid``        +1.3 hold           +0.2 hold           +0.1 hold           +0.1 setup          +0.2 hold           +0.1 hold           +0.1 setup
``dev_req_ready``        +10.8 early         -0.2 late           -0.2 late           -0.1 late           -0.2 late           -0.2 late           -0.1 late
``dev_req_valid``        +4.1 hold           +0.3 setup          +0.1 setup          -0.1 hold           +0.3 setup          +0.1 setup          -0.1 hold
``dev_req_vpn``          +12.7 hold          +0.3 setup          +0.3 hold           +0.1 setup          +0.3 setup          +0.3 hold           +0.1 setup
``dev_rsp_data``         +15.6 early         +1.1 late           +0.5 late           +0.3 late           +1.1 late           +0.5 late           +0.3 late
``dev_rsp_id``           +9.4 early          +0.3 late           +0.2 late           +0.1 late           +0.3 late           +0.2 late           +0.1 late
``dev_rsp_status``       +5.6 early          +0.1 late           +0.0 late           +0.0 late           +0.1 late           +0.0 late           +0.0 late
``dev_rsp_valid``        +9.8 early          +0.1 late           +0.1 late           +0.0 late           +0.1 late           +0.1 late           +0.0 late
``host_req_addr``        +19.0 early         +0.1 late           +0.1 late           +0.0 late           +0.1 late           +0.1 late           +0.0 late
``host_req_data``        +12.4 early         +0.6 late           +0.3 late           +0.2 late           +0.6 late           +0.3 late           +0.2 late
``host_req_op``          +6.8 early          -0.1 late           +0.0 early          -0.1 late           -0.1 late           +0.0 early          -0.1 late
``host_req_ready``       -0.1 hold           -0.2 hold           +0.0 hold           -0.0 hold           -0.2 hold           +0.0 hold           -0.0 hold
``host_req_tag``         +15.8 early         -0.1 late           -0.0 late           -0.0 late           -0.1 late           -0.0 late           -0.0 late
``host_req_valid``       +8.1 early          -0.5 late           -0.3 late           -0.1 late           -0.5 late           -0.3 late           -0.1 late
``host_rsp_data``        +15.5 setup         +1.1 setup          +0.5 setup          +0.3 setup          +1.1 setup          +0.5 setup          +0.3 setup
``host_rsp_error``       +4.0 setup          +0.0 setup          -0.0 setup          -0.1 setup          +0.0 setup          -0.0 setup          -0.1 setup
``host_rsp_op``          +1.3 setup          +0.1 setup          +0.1 setup          +0.0 hold           +0.1 setup          +0.1 setup          +0.0 hold
``host_rsp_ready``       +9.2 early          -0.4 late           -0.2 early          -0.1 late           -0.4 late           -0.2 early          -0.1 late
``host_rsp_tag``         +1.2 hold           +0.3 setup          +0.1 hold           +0.0 hold           +0.3 setup          +0.1 hold           +0.0 hold
``host_rsp_valid``       +1.1 setup          +0.3 setup          +0.0 setup          -0.2 setup          +0.3 setup          +0.0 setup          -0.2 setup
``host_snp_addr``        +5.2 setup          +0.0 setup          +0.0 hold           -0.0 setup          +0.0 hold           +0.0 hold           -0.0 setup
``host_snp_id``          +2.8 setup          +0.0 setup          -0.0 setup          -0.0 setup          +0.0 setup          -0.0 setup          -0.0 setup
``host_snp_ready``       +16.0 early         -0.0 late           +0.0 late           -0.2 late           -0.0 late           +0.0 late           -0.2 late
``host_snp_rsp_id``      +14.0 early         -0.0 late           +0.1 late           +0.1 late           -0.0 late           +0.1 late           +0.1 late
``host_snp_rsp_ready``   +3.0 setup          -0.1 setup          -0.0 setup          -0.1 setup          -0.1 setup          -0.0 setup          -0.1 setup
``host_snp_rsp_status``  +20.4 early         +0.3 late           +0.2 late           +0.2 late           +0.3 late           +0.2 late           +0.2 late
``host_snp_rsp_valid``   +4.7 early          -0.1 late           +0.1 early          -0.2 late           -0.1 late           +0.1 early          -0.2 late
``host_snp_valid``       -4.1 hold           -0.4 setup          -0.3 setup          -0.2 setup          -0.4 setup          -0.3 setup          -0.2 setup
``reg_rst_n``            +98.6 setup         -2.9 setup          -5.7 setup          -1.1 setup          -2.9 setup          -2.1 setup          -1.1 setup
``scan_in``              +9.6 setup          +0.4 setup          +0.3 setup          +0.3 setup          +0.4 setup          +0.3 setup          +0.3 setup
``scan_out``             +16.5 early         +0.6 late           +0.2 late           +0.1 late           +0.6 late           +0.2 late           +0.1 late
``sd_ack_valid``         +8.4 early          -0.4 late           -0.3 late           -0.3 early          -0.4 late           -0.3 late           -0.3 early
``sd_req_pasid``         +11.2 setup         +0.5 setup          +0.2 setup          +0.2 setup          +0.5 setup          +0.2 setup          +0.2 setup
``sd_req_ready``         +6.8 early          -0.4 early          -0.0 late           -0.2 early          -0.4 early          -0.0 late           -0.2 early
``sd_req_size``          +1.1 hold           -0.0 hold           +0.1 hold           -0.0 setup          -0.0 hold           +0.1 hold           -0.0 setup
``sd_req_valid``         -3.7 setup          -4.9 setup          -3.0 setup          -2.5 setup          -4.9 setup          -3.0 setup          -2.5 setup
``sd_req_vpn``           +13.4 hold          +0.5 setup          +0.3 setup          +0.2 setup          +0.5 setup          +0.3 setup          +0.2 setup
=======================  ==================  ==================  ==================  ==================  ==================  ==================  ==================

With the driver, the reset fix models are over 2 ps on 321 arcs at SS, in
two groups, and every one of them is within 2 ps at the pins.

- The hold arcs of 259 ``core_clk`` inputs are optimistic by up to 15.8 ps
  (``sd_req_vpn[38]``, reference 151.8 ps against 136.1 ps in the model,
  and 132.5 against 132.4 ps at the pins). All of these pins have a model
  capacitance of 5.4 fF or more, up to 27.6 fF in the slow model, which is a
  long port wire lumped into the pin.
- The driver is slower into the 14.0 fF that the model lumps on its
  ``reg_clk`` pin than into the flat net, so every ``reg_clk`` arc moves as
  if the clock reached the block later than it does. The early
  clock-to-output of 34 outputs is 4.3 to 4.8 ps optimistic, the setup of 26
  inputs 3.0 to 4.4 ps, the hold of ``scan_in[16]`` 4.2 ps and the minimum
  insertion 4.7 ps.

A chip that drives these pins with a ``BUFx4_ASAP7_75t_L``-sized cell should
allow for this table. The first column is the 1.0 models, the others the
reset fix models in functional mode. The shift figures are the same to
0.01 ps apart from the reset arcs.

=======================  ==================  ==================  ==================  ==================
bus                      1.0, func SS        func SS             func TT             func FF
=======================  ==================  ==================  ==================  ==================
``core_clk``             +4.5 insertion min  +0.4 insertion min  +0.4 insertion min  +0.4 insertion min
``reg_clk``              +4.1 insertion min  +4.7 insertion min  +4.2 insertion min  +3.5 insertion min
``core_rst_n``           +288.4 setup        -8.3 setup          -12.8 setup         -3.8 setup
``csr_ack``              +6.1 early          +4.7 early          +4.1 early          +3.4 early
``csr_addr``             +9.5 setup          +4.4 setup          +3.6 setup          +3.3 setup
``csr_rdata``            +25.1 early         +4.8 early          +4.3 early          +3.6 early
``csr_req``              +0.0 hold           +3.0 setup          +2.4 setup          +2.3 setup
``csr_wdata``            +5.4 setup          +4.4 setup          +3.6 setup          +3.3 setup
``csr_we``               +1.6 setup          +4.2 setup          +3.7 setup          +3.1 setup
``dev_req_addr``         +14.1 hold          +3.1 hold           +3.0 hold           +2.7 hold
``dev_req_data``         +10.2 hold          +13.0 hold          +10.2 hold          +7.8 hold
``dev_req_id``           +14.2 hold          +2.5 hold           +2.2 hold           +1.7 hold
``dev_req_mask``         +11.5 hold          +3.9 hold           +3.8 hold           +3.4 hold
``dev_req_op``           +7.0 hold           +0.1 hold           -0.1 hold           -0.1 hold
``dev_req_pasid``        +1.9 hold           +0.9 hold           +0.9 hold           +0.8 hold
``dev_req_ready``        +11.3 early         +0.1 early          +0.1 early          -0.1 early
``dev_req_valid``        +5.5 hold           +1.8 hold           +1.9 hold           +1.3 hold
``dev_req_vpn``          +13.5 hold          +8.0 hold           +6.7 hold           +5.4 hold
``dev_rsp_data``         +16.1 early         +0.9 late           +0.6 early          +0.2 early
``dev_rsp_id``           +9.9 early          +0.1 early          +0.5 early          +0.2 early
``dev_rsp_status``       +6.1 early          +0.0 early          +0.2 early          +0.0 early
``dev_rsp_valid``        +10.3 early         +0.0 early          +0.1 early          -0.1 early
``host_req_addr``        +19.5 early         +0.3 early          +0.4 early          +0.1 early
``host_req_data``        +13.0 early         +0.5 early          +0.5 early          +0.4 early
``host_req_op``          +7.3 early          +0.3 early          +0.4 early          +0.0 early
``host_req_ready``       +1.2 hold           +2.0 hold           +2.0 hold           +1.8 hold
``host_req_tag``         +16.4 early         +0.3 early          +0.3 early          +0.0 early
``host_req_valid``       +8.6 early          -0.3 early          +0.0 early          -0.1 early
``host_rsp_data``        +14.2 setup         +10.9 hold          +8.9 hold           +7.1 hold
``host_rsp_error``       +4.8 hold           +6.2 hold           +5.3 hold           +4.4 hold
``host_rsp_op``          +0.8 hold           +5.6 hold           +4.8 hold           +4.0 hold
``host_rsp_ready``       +9.8 early          +0.1 early          +0.2 early          +0.0 early
``host_rsp_tag``         +5.6 hold           +4.3 hold           +3.8 hold           +3.0 hold
``host_rsp_valid``       +0.7 setup          +0.1 setup          -0.4 setup          -0.4 hold
``host_snp_addr``        +6.7 hold           +0.6 hold           +0.6 hold           +0.4 hold
``host_snp_id``          +1.6 setup          +0.4 setup          +0.2 setup          +0.2 setup
``host_snp_ready``       +16.6 early         +0.1 early          +0.2 early          -0.0 early
``host_snp_rsp_id``      +14.5 early         +0.2 early          +0.4 early          -0.0 early
``host_snp_rsp_ready``   +2.4 hold           +5.3 hold           +5.1 hold           +4.2 hold
``host_snp_rsp_status``  +20.9 early         +0.1 early          +0.2 early          +0.1 late
``host_snp_rsp_valid``   +5.2 early          +0.3 early          +0.5 early          -0.1 early
``host_snp_valid``       -3.6 hold           +0.1 setup          +0.0 setup          +0.1 setup
``reg_rst_n``            +97.9 setup         -2.9 setup          -5.7 setup          -1.2 setup
``scan_in``              +19.5 hold          +14.0 hold          +10.6 hold          +8.2 hold
``scan_out``             +18.5 early         +4.3 early          +3.8 early          +3.4 early
``sd_ack_valid``         +9.0 early          +0.0 early          +0.1 early          +0.1 early
``sd_req_pasid``         +18.3 hold          +14.8 hold          +11.1 hold          +8.1 hold
``sd_req_ready``         +7.3 early          +0.2 early          +0.3 early          +0.2 early
``sd_req_size``          +11.0 hold          +7.0 hold           +7.3 hold           +5.3 hold
``sd_req_valid``         -4.0 setup          -1.7 hold           -0.7 hold           +0.2 hold
``sd_req_vpn``           +20.1 hold          +15.8 hold          +12.0 hold          +8.7 hold
=======================  ==================  ==================  ==================  ==================

Runtimes
--------

Every session runs on one thread, four at a time. A flat session took 168
to 197 s with the driver and 161 to 198 s at the pins, with 1.7 GB each, and
a wrapper session 8 to 12 s. A cold run on the reset fix models (twelve flat
and twelve wrapper sessions) took 10 min 9 s and wrote the same report as
the run with reused flat sessions. The run on the 1.0 models (six flat and
six wrapper sessions) took 6 min 31 s, and the run on the SPEF models, with
the functional flat sessions reused, 6 min 24 s. A flat session is reused
only while the session script, the SDC, the database, the SPEF, every
library and, at the pins, the transitions written from the anchored session
are the same byte for byte. With every flat session reused the check took
30 s on the 1.0 models and 49 to 51 s on the others.

Commands
--------

The check is ``scripts/check_view_timing.py`` with ``scripts/view_timing.tcl``
as they are committed with this record. The SPEF models' other sums are
``5870f3c77a32...`` (typ), ``3b29b34a03e9...`` (fast), ``5e5802233b54...``,
``3196f42bf48d...`` and ``2b9093983123...`` (shift slow, typ and fast), and
the reset fix models' ``c2f7e1b2dd81...``, ``3eee5bc00325...``,
``5f8363d951b8...``, ``426739b41b22...`` and ``c28ba2a12ec0...``.

.. code-block:: text

   python3 scripts/check_view_timing.py --signoff <sign-off of 0670c5f>/guadiana_ioc \
     --models <release package of 0670c5f> --platform /opt/orfs/flow/platforms/asap7 \
     --out build/viewtime2/v10 --modes func --threads 4
   FAIL func SS at the pins arcs: 5076 compared, 1611 optimistic by more than 2 ps, worst 289.04 ps on core_rst_n setup; held: scan_en
   OVER func SS with the driver arcs: 5076 compared, 1748 optimistic by more than 2 ps, worst 288.38 ps on core_rst_n setup; held: scan_en
   FAIL view timing against sign-off in 391 s: 3 failed (func FF at the pins arcs, func SS at the pins arcs, func TT at the pins arcs)

   python3 scripts/check_view_timing.py --signoff <sign-off of 0670c5f>/guadiana_ioc \
     --models <SPEF models> --platform /opt/orfs/flow/platforms/asap7 --out build/viewtime2/new --threads 4
   FAIL func SS at the pins arcs: 5076 compared, 2 optimistic by more than 2 ps, worst 292.06 ps on core_rst_n setup; held: scan_en
   FAIL view timing against sign-off in 383 s: 6 failed (func FF at the pins arcs, func SS at the pins arcs, ...)

   python3 scripts/check_view_timing.py --signoff <sign-off of 0670c5f>/guadiana_ioc \
     --models <reset fix models> --platform /opt/orfs/flow/platforms/asap7 --out build/viewtime2/v2_cold --threads 4
   PASS func SS at the pins arcs: 5076 compared, 0 optimistic by more than 2 ps; held: scan_en
   OVER func SS with the driver arcs: 5076 compared, 321 optimistic by more than 2 ps, worst 15.75 ps on sd_req_vpn[38] hold; held: scan_en
   PASS view timing against sign-off in 609 s

   python3 scripts/check_view_timing.py --signoff <sign-off of 0670c5f>/guadiana_ioc \
     --models <reset fix models> --platform /opt/orfs/flow/platforms/asap7 --out build/viewtime2/v2_bound --threads 4 \
     --bound-with-driver
   FAIL func SS with the driver arcs: 5076 compared, 321 optimistic by more than 2 ps, worst 15.75 ps on sd_req_vpn[38] hold; held: scan_en
   FAIL view timing against sign-off in 38 s: 6 failed (func FF with the driver arcs, func SS with the driver arcs, ...)

The check was seen to fail on bad inputs four ways in this version. On the
1.0 models it fails as above. With ``--bound-with-driver`` it fails the
reset fix models on the driver table. On a copy of the functional SS flat
session at the pins with the rise transition of ``sd_req_vpn[38]`` raised by
0.01 ps it fails the transition check (``FAIL func SS flat pin transitions:
1406 inputs, largest difference from the driver's 0.0100 ps``). The wrapper
sessions are rerun every time, so the zero check of the wrapper was fed the
functional SS wrapper session with the driver by calling its function
directly, and it failed (``FAIL func SS wrapper at the pins: clock arrivals
and input delays at the model's pins within 38.6329 ps of the ports``). The
anchoring, the port sets and a missing shift model were seen to fail with
the previous version, whose code for them is unchanged, and were not
repeated.

What is not compared
--------------------

- Each arc is compared at one transition per pin and corner, the one the
  ``BUFx4_ASAP7_75t_L`` makes there in the flat block, and at 5 fF. The rest
  of each model's tables is not compared.
- The minimum period, pulse width, maximum transition and capacitance arcs,
  and the pin capacitances as such.
- Rise and fall separately. Each figure is the worse of the two.
- An input's required time is the worst over every endpoint it reaches, so a
  path that crosses to the other clock under the 1 ns bound would mix into
  its setup figure. We did not look for such paths.
- CRPR was read as zero from two reported paths only (``dev_req_vpn[3]`` and
  ``dev_rsp_data[184]``).
- The 1.0 models were checked in the functional mode only, since there is no
  1.0 shift model.
- No chip was timed on any set of models, and the causes above were read
  from the figures and the pin capacitances, not from the model writer.

Judged with the driver, and outputs at other loads
--------------------------------------------------

The check now fails on the comparison with the driver just as it does at the
pins, with the same 2 ps bar. ``--bound-with-driver`` is the default, and
``VIEWS_TIMING`` in ``scripts/checks.mk`` passes it as well, so the target
reads as it runs. ``--no-bound-with-driver`` brings back the earlier report,
in which those arcs are marked OVER and do not fail. For every mode, corner
and comparison that fails, the check prints how many arcs of each kind are
over the bar with the worst of each, then the six worst arcs, and it ends
with a table of the arcs over the bar. Every such arc is in the TSV with its
figure and FAIL in its note, as before.

The figures themselves are unchanged. On the release 1.0.1 sign-off
(``9e29f95``) and its models, all 61,116 rows of the two comparisons in the
TSV of the run below are identical, in reference, model and optimism, to
those of the TSV that the release build's own ``make views-check`` wrote.

The failing run on the 1.0.1 models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran ``make views-check`` on the 1.0.1 build, with the anchored flat
sessions taken from the run with other loads below. The model bound part
printed, for functional mode (the shift lines are the same apart from the
mode, and the lists of worst arcs at TT and FF are left out here):

.. code-block:: text

   make views-check PNR_DIR=<1.0.1 build>/pnr MODELS_DIR=<1.0.1 build>/models \
     SIGNOFF_DIR=<1.0.1 build>/signoff/guadiana_ioc CHECK_DIR=build/drv11/final_make
   PASS func SS at the pins arcs: 5076 compared, 0 optimistic by more than 2 ps; held: scan_en
   FAIL func SS with the driver arcs: 5076 compared, 321 optimistic by more than 2 ps, worst 15.75 ps on sd_req_vpn[38] hold; held: scan_en
     func SS with the driver, over 2 ps by arc: hold 260 (worst sd_req_vpn[38] +15.75), early 34 (worst csr_rdata[19] +4.83), insertion min 1 (worst reg_clk +4.70), setup 26 (worst csr_addr[1] +4.41)
     func SS with the driver, worst arcs: sd_req_vpn[38] hold +15.75, sd_req_vpn[16] hold +15.50, sd_req_pasid[9] hold +14.77, sd_req_pasid[11] hold +14.26, sd_req_vpn[4] hold +14.18, scan_in[4] hold +14.00
   FAIL func TT with the driver arcs: 5076 compared, 294 optimistic by more than 2 ps, worst 12.04 ps on sd_req_vpn[16] hold; held: scan_en
     func TT with the driver, over 2 ps by arc: hold 233 (worst sd_req_vpn[16] +12.04), early 34 (worst csr_rdata[19] +4.26), insertion min 1 (worst reg_clk +4.16), setup 26 (worst csr_we +3.73)
   FAIL func FF with the driver arcs: 5076 compared, 247 optimistic by more than 2 ps, worst 8.70 ps on sd_req_vpn[16] hold; held: scan_en
     func FF with the driver, over 2 ps by arc: hold 186 (worst sd_req_vpn[16] +8.70), early 34 (worst csr_rdata[9] +3.63), insertion min 1 (worst reg_clk +3.51), setup 26 (worst csr_addr[1] +3.33)
   Arcs optimistic by more than 2 ps, of those compared
   comparison            func SS      func TT      func FF      shift SS     shift TT     shift FF
   at the pins           0/5076       0/5076       0/5076       0/5076       0/5076       0/5076
   with the driver       321/5076     294/5076     247/5076     321/5076     294/5076     247/5076
   FAIL view timing against sign-off in 412 s: 6 failed (func FF with the driver arcs, func SS with the driver arcs, func TT with the driver arcs, shift FF with the driver arcs, shift SS with the driver arcs, shift TT with the driver arcs)

The anchoring and the transition checks passed as in the earlier runs, and
the arcs at the pins pass in both modes at every corner. The two groups with
the driver are those described above: the hold of the long-wire
``core_clk`` inputs, and every ``reg_clk`` arc through the 14.0 fF lumped on
that pin. The next release's input buffers and clock root at the pin are
meant to remove both.

Outputs at other loads
~~~~~~~~~~~~~~~~~~~~~~

With ``--output-loads`` the two sessions at the pins time every output again
at each given load in place of the SDC's 5 fF, and the check compares the
late and early clock-to-output of each output under the same rules and bar
as at 5 fF. Each load is a comparison of its own and fails the check. The
flat session reads the SPEF again after every ``set_load``, because the
timer keeps the load that a net had when it was first reduced. Without that,
an exploratory session at SS gave ``dev_rsp_data[501]`` the same arrival at
20 fF as at 5 fF. To catch a load that did not take, the check also requires
the late clock-to-output of every output to move the right way from its
value at 5 fF, in both sessions. The flat session writes, for every output,
its driving cell, the Manhattan distance from that cell's output pin to the
centre of the port's pin shape, and the port net's wire capacitance as
``report_net`` gives it from sign-off's SPEF. ``output_nets.tsv`` beside the
report lists these with the worst optimism of the output at each load.

Each output table of the model is indexed by the total capacitance on the
pin, and the pin's own capacitance is the port net's wire, so an index runs
from that wire to 92.16 fF, which is also every output's
``max_capacitance``. The largest wire is 34.93 fF (``scan_out[3]``), so
57 fF is the largest load that keeps every output inside its tables. We ran
0.5, 20 and 57 fF in both modes at every corner:

.. code-block:: text

   python3 scripts/check_view_timing.py --signoff <1.0.1 build>/signoff/guadiana_ioc \
     --models <1.0.1 build>/models --platform /opt/orfs/flow/platforms/asap7 \
     --out build/drv11/final_loads --threads 4 --output-loads 0.5,20,57
   PASS func SS flat output load: late clock-to-output later at 57 fF than at 5 fF on 1150 of 1150 outputs
   PASS func SS at the pins, outputs at 20 fF arcs: 2300 compared, 0 optimistic by more than 2 ps; held: none
   FAIL func SS at the pins, outputs at 57 fF arcs: 2300 compared, 7 optimistic by more than 2 ps, worst 2.81 ps on dev_rsp_data[336] late; held: none
     func SS at the pins, outputs at 57 fF, worst arcs: dev_rsp_data[336] late +2.81, dev_rsp_data[381] late +2.79, dev_rsp_data[383] late +2.61, dev_rsp_data[280] late +2.48, dev_rsp_data[345] late +2.46, host_req_data[87] late +2.23
   comparison            func SS      func TT      func FF      shift SS     shift TT     shift FF
   outputs at 0.5 fF     0/2300       0/2300       0/2300       0/2300       0/2300       0/2300
   outputs at 20 fF      0/2300       0/2300       0/2300       0/2300       0/2300       0/2300
   outputs at 57 fF      7/2300       7/2300       7/2300       7/2300       7/2300       7/2300
   FAIL view timing against sign-off in 1066 s: 12 failed (func FF at the pins, outputs at 57 fF arcs, ...)

At 0.5 and 20 fF every output is within 2 ps in both modes at every corner.
At 57 fF seven late arcs are over the bar in each mode and corner, the worst
+2.81 ps at SS, +2.95 ps at TT and +3.01 ps at FF. The shift figures are the
functional ones. Worst optimism in ps by the distance from the driving cell
to the pin, in functional mode (wire at SS):

==================  =======  ============  ======  =====  =====  =====  ======  =====  =====
driver to pin (µm)  outputs  wire (fF)     SS 0.5  SS 20  SS 57  TT 57  FF 0.5  FF 20  FF 57
==================  =======  ============  ======  =====  =====  =====  ======  =====  =====
0 to 25             402      0.2 to 5.5    +0.4    +0.4   +2.8   +3.0   +0.1    +0.1   +3.0
25 to 50            384      2.0 to 9.8    +0.2    +0.3   +0.6   +0.6   +0.1    +0.2   +0.4
50 to 100           186      4.3 to 23.7   +0.5    +0.5   +1.0   +0.7   +0.1    +0.2   +0.5
100 to 150          152      10.4 to 29.1  +0.1    +0.6   +0.9   +0.6   +0.0    +0.1   +0.1
150 to 231          26       16.4 to 34.9  +0.1    +0.5   +0.6   +0.1   -0.0    +0.1   +0.0
==================  =======  ============  ======  =====  =====  =====  ======  =====  =====

Where the driving cell is far from its pin, the model holds at other loads.
The 178 outputs driven from 100 µm or more, with 10 to 35 fF of wire, are
within +0.1 ps at 0.5 fF, +0.6 ps at 20 fF and +0.9 ps at 57 fF at SS, and
less at FF. The model lumps the wire into its pin capacitance, but its
writer read sign-off's SPEF (the model logs of the release), and the figures
show the wire's delay carried correctly at every load we tried. By the 2 ps
bar these outputs need no isolation.

The misses are at the other end. All seven arcs over the bar are on outputs
whose ``BUFx2_ASAP7_75t_R`` sits within 3.2 µm of the pin, with 0.2 to 0.4 fF
of wire (``dev_rsp_data[280]``, ``[336]``, ``[345]``, ``[381]``, ``[383]``,
``host_req_data[59]`` and ``[87]``). The other 77 outputs within 5 µm are
within 0.2 ps at 57 fF. A second run in functional mode at SS, with the
loads placed on the model's own index points for ``dev_rsp_data[336]``
(``--output-loads 45.7926,91.8726``, that is 46.08 and 92.16 fF in total,
``build/drv11/final_points``, 355 s), shows where it comes from. At 45.79 fF every
output is within 2 ps, and ``dev_rsp_data[336]`` is pessimistic by 0.47 ps.
At 91.87 fF, 51 outputs are over the bar, all driven by a ``BUFx2`` within
5.6 µm of the pin, worst ``dev_rsp_data[312]`` at +6.72 ps and
``dev_rsp_data[336]`` at +4.92 ps. The model's last load point is low on
these outputs, and between its last two points it interpolates a straight
line that runs below sign-off's delay. A chip that puts 57 fF on such an
output sees up to 3.0 ps more than the model says, and up to 6.7 ps at the
model's ``max_capacitance``. We did not find out why the model's 92.16 fF
point is low on these drivers only.

Worst optimism of each output bus in ps, in functional mode, with the
longest distance from a driving cell to its pin and the largest port wire
of the bus at SS:

=======================  =======  ==================  =========  ======  =====  =====  ======  =====  =====
bus                      outputs  driver to pin (µm)  wire (fF)  SS 0.5  SS 20  SS 57  FF 0.5  FF 20  FF 57
=======================  =======  ==================  =========  ======  =====  =====  ======  =====  =====
``csr_ack``              1        3                   0.3        +0.2    +0.3   +0.2   -0.1    -0.1   -0.1
``csr_rdata``            32       73                  8.7        +0.5    +0.4   +0.8   +0.1    +0.2   +0.3
``dev_req_ready``        1        32                  2.8        -0.4    -0.3   +0.2   -0.1    -0.2   +0.0
``dev_rsp_data``         512      159                 29.1       +0.1    +0.6   +2.8   +0.0    +0.2   +3.0
``dev_rsp_id``           8        230                 30.4       +0.0    +0.1   +0.2   -0.0    +0.0   +0.0
``dev_rsp_status``       2        231                 26.1       -0.0    -0.1   -0.1   -0.1    -0.1   -0.0
``dev_rsp_valid``        1        203                 20.2       -0.2    +0.0   -0.2   -0.1    +0.0   -0.0
``host_req_addr``        46       99                  17.0       +0.0    +0.4   +0.8   +0.0    +0.1   +0.2
``host_req_data``        512      161                 26.1       +0.1    +0.5   +2.2   +0.1    +0.2   +2.7
``host_req_op``          2        8                   1.5        -0.2    -0.3   -0.2   -0.1    -0.0   -0.1
``host_req_tag``         4        32                  5.3        -0.3    -0.2   +0.3   -0.1    -0.0   -0.0
``host_req_valid``       1        3                   0.5        -0.4    -0.3   -0.3   -0.3    -0.3   -0.3
``host_rsp_ready``       1        31                  5.3        -0.3    -0.0   +0.1   -0.1    +0.1   +0.2
``host_snp_ready``       1        3                   0.3        -0.5    -0.5   -0.4   -0.2    -0.1   -0.2
``host_snp_rsp_id``      4        74                  13.6       +0.0    +0.1   +0.8   +0.0    -0.0   +0.2
``host_snp_rsp_status``  2        68                  13.8       -0.0    +0.5   +0.9   +0.1    +0.1   +0.1
``host_snp_rsp_valid``   1        4                   0.6        -0.3    -0.3   -0.2   -0.2    -0.2   -0.2
``scan_out``             17       207                 34.9       +0.1    +0.4   +0.7   -0.0    +0.1   +0.0
``sd_ack_valid``         1        14                  1.4        -0.3    -0.2   -0.2   -0.2    -0.1   -0.2
``sd_req_ready``         1        49                  6.6        -0.4    +0.1   -0.3   -0.3    -0.3   -0.2
=======================  =======  ==================  =========  ======  =====  =====  ======  =====  =====

The option is off in ``make views-check``. With its sessions reused it adds
only the comparison, but a cold run pays about 65 s per load in each flat
session at the pins (358 to 412 s with three loads, against 184 to 200 s
without). The cold run above took 1,066 s, against 412 s for the default run
with the anchored sessions reused, while other jobs shared the machine. The check with loads fails on bad input
in two ways. On the 1.0.1 models it fails at 57 fF as above. The load check
was fed the SS wrapper's 0.5 fF lines as if they were the 20 fF ones, by
calling its function directly, and it failed (``FAIL func SS wrapper output
load: late clock-to-output later at 20 fF than at 5 fF on 0 of 1150
outputs``). A load missing from a session is an error of the reading step.

Not compared in this part:

- Rise and fall, and the output transition, separately. Each figure is the
  worse of the rise and fall arrival.
- Loads other than 0.5, 20 and 57 fF (and the two index points at SS), and
  outputs at other loads with the driver on the inputs.
- The distance is a straight Manhattan distance, not the routed length of
  the port net. The wire capacitance is the one the flat session reads from
  sign-off's SPEF.
- We did not read the model writer's characterisation, so the low 92.16 fF
  point is a finding from the figures, not an explained cause.
