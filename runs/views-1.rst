Hand-off views and their checks, first run
==========================================

``make views`` writes each level's hand-off views into ``build/ddc_channel/views/`` and
``build/burgas_ddc/views/``: the routed GDS, the abstract, timing models at the slow and fast
corners (the partition's at the typical corner too), the netlist with and without supplies, the
parasitics of the slow and fast corners and the constraints of each sign-off mode. The netlists and
parasitics are extracted from the routed DEF as sign-off extracts them (each via at the technology
LEF's resistance per cut, capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one).
On the partition the written SPEF equals the one of a ``signoff run --only slack`` on the same
layout, line for line after the date. The timing models are written one corner to a session from
the constraints without port drivers and derates, after the corner's parasitics are read.

``make views-check`` then times the ports of each level twice at both corners, through its timing
model in a wrapper and on its own netlist with its parasitics (the top with its partitions and
memories by their views, as sign-off times it), and compares the abstract's pins with the pin shapes
of the GDS. Both sessions read the view's constraints. The wrapper holds one register for each clock
whose clock pin is given the arrival of the netlist's reference register, so that the port budgets
count from the same time in both. The limit on a port's slack difference is 0.05 ns, the hold
uncertainty.

Layouts: the partition routed at 11:08 and the top's ECO database of 11:22 on 2026-12-20, built from
the flow that was then committed as d339bab, with the views changes of this record; the top was laid
out on the partition's views with wires. The first comparisons, on earlier layouts of the same day,
found the fault below.

Partition views without wires
-----------------------------

The first comparison failed on most partition ports, by up to 0.62 ns. The partition's views had
been written without parasitics: the layout tool's extraction reaches its timer only once the
parasitics are written out and read back (``write_spef``, ``read_spef``), as its log of the views
stage noted. So the timing views that the top's flow and sign-off read left out the partition's
wires: 0.25 ns of clock insertion, 0.3 ns of clock to output on ``out_valid`` and the wire load of
every input pin. The clock pin's missing load is the one that the clock-entry buffer of 55b8011 was
added for. The top's flow also holds the paths into the partitions to 0.45 ns of hold uncertainty
because the view asked up to 0.3 ns less hold than flat timing found (run top-6); the missing wires
are a likely cause, which no run has tested yet. The partition's views now read the hand-off SPEF of
their corner before and after the constraints. Figures on the partition routed at 09:56, before and
after:

.. list-table::
   :header-rows: 1

   * - Figure (slow corner)
     - Without wires
     - With wires
   * - clock tree path, earliest to latest register
     - 0.451 to 0.550 ns
     - 0.700 to 0.805 ns
   * - ``smp_clk`` pin capacitance
     - 8.7 fF
     - 79.4 fF
   * - ``trig_pos`` pin capacitance
     - 4.4 fF
     - 66.7 fF
   * - clock to ``out_valid``, least load and slew
     - 0.901 ns
     - 1.222 ns
   * - largest port slack difference, model against netlist
     - 0.624 ns (``scan_out[2]`` hold)
     - 0.047 ns (``scan_out[3]`` setup)

The partition's layouts since then have the clock-entry buffer, so its ``smp_clk`` pin is now 10.1 fF.

Port timing, model against netlist
----------------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Ports compared
     - Largest difference (ns)
     - At
     - Result
   * - ``ddc_channel``
     - slow
     - 157
     - -0.044
     - ``scan_out[2]`` setup
     - pass
   * - ``ddc_channel``
     - fast
     - 157
     - -0.027
     - ``scan_out[2]`` setup
     - pass
   * - ``burgas_ddc``, ADC, readout, AXI4-Lite, scan
     - slow
     - 222
     - -0.035
     - ``s_axi_bready`` hold
     - pass
   * - ``burgas_ddc``, ADC, readout, AXI4-Lite, scan
     - fast
     - 222
     - -0.015
     - ``s_axi_arvalid`` hold
     - pass
   * - ``burgas_ddc``, reset ports
     - slow
     - 3
     - +4.230
     - ``smp_rst_n`` setup
     - fail
   * - ``burgas_ddc``, reset ports
     - fast
     - 3
     - +1.773
     - ``smp_rst_n`` setup
     - fail

A negative difference is a model slack below the netlist's. The partition's model is pessimistic on
every port, by 24 to 44 ps at the slow corner, which is within the limit but near it. On the top the
ADC, readout and scan ports agree within 8 ps; the AXI4-Lite ports differ by up to 35 ps at the slow
corner, where the earlier layout without the buffers at the ``axi_clk`` pin gave 7 ps. Lines of the
slow corner::

    view: slow adc ports 32 setup_netlist 3.466 setup_model 3.466 hold_netlist 1.019 hold_model 1.019 largest +0.0005 at adc1_data[12] hold
    view: slow readout ports 67 setup_netlist 2.612 setup_model 2.611 hold_netlist 0.831 hold_model 0.831 largest -0.0031 at rd_data[1] setup
    view: FAIL slow reset smp_rst_n setup slack 5.187 in the model, 0.958 in the netlist

The reset ports fail, and the failure stands. Their paths are bounded by ``set_max_delay 5.0
-ignore_clock_latency`` to the reset synchronizers, which the timing model cannot hold: it gives each
reset port only a setup check of about 0.1 ns against its clock, while the netlist's path from
``smp_rst_n`` to its synchronizer leaves 0.958 ns of the 5.0 ns bound at the slow corner (4.575 ns for
``axi_rst_n``, 3.260 ns for ``rd_rst_n``, where the model gives 7.229 and 3.824 ns). Timed through the
model, the chip would see up to 4.2 ns more room on the reset wires than the block leaves. The write
of the models also warns that it leaves out exceptions with ``-to``, which here are only the
crossings between ``smp_clk`` and ``rd_clk`` inside the block. Four address bits and the two
response codes have no timed path in either session, as the configuration's allowed unread inputs
and constant outputs.

Pins of the abstract against the GDS
------------------------------------

Every port rectangle of each abstract has a pin shape of the same layer and rectangle in the top
cell of its GDS, each pin has its label inside one of its shapes, and every pin shape and label of
the GDS belongs to a pin of the abstract::

    pins: pass ddc_channel pins 162 port shapes 182 gds pin shapes 182 labels 162
    pins: pass burgas_ddc pins 232 port shapes 461 gds pin shapes 461 labels 234

The check first failed on the top, rightly: the make call that wrote the new abstract was kept from
remaking the GDS stage, so the views folder still held the GDS of the layout before the pin changes
of 1232fbf, and 272 port shapes and labels were reported missing or misplaced. With the GDS of the same layout
linked in, as the views rule does, it passed.

The top's abstract holds the supply pins on TopMetal1 and TopMetal2 from the grid's pin shapes: 37
TopMetal2 straps of VDD and 38 of VSS, which the views stage compares with the database's straps and
stops on any difference.

Checks seen to fail
-------------------

``make views-check-cases`` runs both checks on copies of the top's views with one fault each::

    moved_pin: rejected as expected (FAIL adc0_data[3] Metal3 (0.000 965.480 0.720 965.680) has no pin shape at that place in the GDS)
    no_arc: rejected as expected (FAIL slow adc adc0_data[3] setup path only in the netlist)

Not checked
-----------

The models are written and compared in the functional mode only; the shift mode and the partition's
typical view are not compared. The abstracts' obstructions, antenna figures and sizes are not
compared with the layout, and neither is connectivity behind the pin shapes. The netlists are not
proved equal to the databases, which wrote them. The mode constraints are read by the derated timing
reports (``runs/reports-1.rst``), not checked on their own.
