Timing table of release 1.3 at the faster grade
===============================================

Release 1.3's routed databases were timed at the faster grade's sample period
of 7.5 ns, and at 8.333 ns beside it, before any design change for that grade.
The partition is the routed database of run release-7 (commit c36403d) with
sign-off's parasitics. The top is the ECO stage's database of the same run with
sign-off's parasitics, timed through the partition's timing views as sign-off
times the top. The constraints are those at the head of the repository, which
take the sample period from ``SMP_PERIOD_NS``, so ``axi_clk`` is timed at
15.0 ns and the bounded crossings to ``rd_clk`` at 7.5 ns. The table was made
by::

    make reports-grade-table GRADE_BUILD=/var/cache/burgas/r13/release7/build

which writes ``build/reports/grade_table_7.5/table.txt``, with the worst path
of each class in full and every endpoint's class and slack in each session's
folder. It took 31 seconds on four threads.

At 8.333 ns the sessions give the figures of release 1.3's sign-off: setup
+0.202 ns at the top and +0.790 ns at the partition in ``func`` at the slow
corner, and hold +0.120 ns in ``func`` and +0.140 ns in ``func_bol`` at the
fast corner.

Method
------

Each session loads one level's routed database at one corner, reads the
mode's constraints at the given period, propagates the clocks and times with
on-chip variation and the recovery, removal and clock-gating checks on. The
worst path of every endpoint is classed by its endpoint, and where that is not
enough by its startpoint, role or clocks, in a fixed order of classes. An
endpoint that no class takes stops the script, as does a missing database,
parasitics file or view, a period that the constraints did not take, or a
session that times nothing. The worst path of each class is then reported in
full, and its slack is split from the report's own lines:

* cell: arcs through cells from the launching clock pin (or the input port's
  driver) to the endpoint, of which "hold cells" is the part in cells that hold
  repair added;
* wire: arcs along nets;
* clock: launch less capture clock latency, plus uncertainty and the
  endpoint's setup time, less the shared clock path credit.

For setup the slack is the time between the edges less these three and any
port delay. A split that does not add up to the reported slack within 0.6 ps
stops the table. "Near" counts the endpoints with a slack from 0 to 0.2 ns.
All figures are in ns.

Partition, func, slow corner, setup
-----------------------------------

Of 11,185 endpoints one fails at 7.5 ns.

===============================  =======  ======  =====  ==========  =====  =====  ====  ========
Class                            Failing   Worst   Cell  Hold cells   Wire  Clock  Near  At 8.333
===============================  =======  ======  =====  ==========  =====  =====  ====  ========
sine table                             1  -0.043  6.878       0.000  0.035  0.630     7     0.790
mixer                                  0   0.067  6.782       0.000  0.032  0.619     6     0.899
CIC combs                              0   0.072  6.727       0.000  0.023  0.677    11     0.905
NCO accumulator                        0   0.093  6.761       0.000  0.022  0.624     1     0.926
half-band FIR                          0   0.095  6.734       0.000  0.020  0.651    17     0.928
CIC integrators                        0   0.120  6.664       0.000  0.019  0.697    20     0.953
port paths                             0   0.128  0.991       0.000  0.037  0.344     5     0.961
reset recovery and removal             0   0.148  1.658       0.000  0.052  0.642    16     0.981
packer                                 0   0.259  6.595       0.000  0.024  0.621     0     1.092
decimation control                     0   3.376  3.487       0.000  0.013  0.625     0     4.209
input register and sample delay        0   5.299  1.535       0.000  0.035  0.631     0     6.132
===============================  =======  ======  =====  ==========  =====  =====  ====  ========

The port paths carry the 6.0 ns port budget and the reset's recovery the 5.0 ns
reset budget, which the table leaves out of their cell time. The sine table is
the table lookup behind the NCO, classed apart from the accumulator. The
decimation control (``u_decimator``) and the flops of the channel's own level
(input register, stream select and delay to the mixer) are the other classes.

Top, func, slow corner, setup
-----------------------------

Of 21,370 endpoints 324 fail at 7.5 ns.

==========================================  =======  ======  ======  ==========  =====  ======  ====  ========
Class                                       Failing   Worst    Cell  Hold cells   Wire   Clock  Near  At 8.333
==========================================  =======  ======  ======  ==========  =====  ======  ====  ========
bank reads                                      309  -0.172   7.198       0.000  0.000   0.474   459     0.661
readout loop generator                            9  -0.042   6.831       0.000  0.029   0.682    99     0.791
banks' inputs, selection into the flops           3  -0.631   7.328       2.592  0.078   0.726    16     0.202
crossings smp_clk and axi_clk                     2  -0.070   6.566       0.878  0.141   0.862     0     0.763
trigger                                           1  -0.001   6.797       0.000  0.040   0.665     7     0.832
reset recovery and removal                        0   0.084   6.497       0.147  0.162   0.758     5     0.917
readout mapping and control                       0   0.293   6.148       0.000  0.079   0.980     0     1.126
samples and trigger into the partitions           0   0.368   5.644       0.000  0.228   1.260     0     1.201
directory reads                                   0   0.473   6.634       0.000  0.023   0.370     0     1.306
read return path                                  0   0.577   5.867       0.000  0.146   0.910     0     1.410
capture control                                   0   0.619   6.186       0.000  0.020   0.675     0     1.452
registers and AXI slave                           0   0.717  12.961       0.738  0.657   0.665     0     2.383
port paths                                        0   0.861   2.144       0.000  0.067   1.127     0     1.694
clock-gating checks                               0   1.114   4.857       0.147  0.047   1.481     0     1.947
directory control                                 0   1.434   5.390       0.000  0.026   0.650     0     2.267
partitions' words into the crossbar               0   1.520   6.131       0.000  0.136  -0.287     0     2.353
segment store control                             0   1.558   5.257       0.000  0.023   0.662     0     2.391
timestamp                                         0   1.690   5.104       0.000  0.019   0.686     0     2.523
resets into the partitions                        0   3.026   1.875       0.000  0.083   2.515     0     3.859
channel control                                   0   3.675   2.632       0.000  0.167   1.026     0     4.508
scan links between partitions                     0   3.696   3.773       0.000  0.048  -0.017     0     4.529
banks' inputs, interface flops to memories        0   3.830   2.057       0.000  0.214   1.399     0     4.663
readout FIFO                                      0   3.962   2.237       0.000  0.046   1.255     0     4.795
configuration into the partitions                 0   4.146   1.768       0.000  0.033   1.553     0     4.979
directory inputs                                  0   4.349   1.685       0.000  0.027   1.439     0     5.182
ADC input registers                               0   4.589   1.903       0.000  0.092   0.915     0     5.422
reset control                                     0   5.373   1.537       0.000  0.009   0.581     0     6.206
crossings smp_clk and rd_clk (bounded)            0   6.324   0.797       0.000  0.002   0.377     0     7.157
==========================================  =======  ======  ======  ==========  =====  ======  ====  ========

The banks' input paths are split in two: the selection logic from capture
control and the readout mapping into the banks' interface flops
(``bank_addr``, ``bank_enable``, ``bank_write``, ``bank_wdata``), and the
interface flops to the memories' pins. A partition's view folds its clock
insertion into its output arcs, so the partitions' words and the scan links
show a negative clock time and a larger cell time. The registers and AXI slave
class holds the paths inside ``axi_clk``, whose period is 15.0 ns. The port
paths carry 3.3 ns of input budget (``smp_rst_n`` into its synchronizer).

The clock time of the failing classes' worst paths, and of the partition's,
splits as follows.

=======================================  ==========  ===========  =====  ======  =====
Class                                    Latency     Uncertainty  Setup  Credit  Clock
                                         difference
=======================================  ==========  ===========  =====  ======  =====
bank reads                                    0.154        0.250  0.316   0.247  0.474
readout loop generator                        0.416        0.250  0.336   0.320  0.682
banks' inputs, selection into the flops       0.242        0.250  0.335   0.102  0.726
crossings smp_clk and axi_clk                -0.006        0.550  0.318   0.000  0.862
trigger                                       0.442        0.250  0.351   0.379  0.665
sine table (partition)                        0.141        0.250  0.345   0.106  0.630
=======================================  ==========  ===========  =====  ======  =====

Every class on ``smp_clk`` moves by exactly 0.833 ns between the periods, the
paths inside ``axi_clk`` by 1.666 ns, and the crossings between ``smp_clk`` and
``axi_clk`` by 0.833 ns. The bounded crossings to ``rd_clk`` move by 0.833 ns
because their bound follows the sample period. No class depends on the period
in any other way.

Top, fast corner, hold
----------------------

No endpoint fails hold in ``func`` (21,060 endpoints) or ``func_bol``, and
every class keeps the same worst slack at both periods. The split is that of
the ``func`` worst path, where the clock time is the capture less launch clock
latency, plus uncertainty and hold time, less the shared clock path credit.

==========================================  =====  =====  =====  ======  ====  ========  ====
Class                                        func   Cell   Wire   Clock  Near  func_bol  Near
==========================================  =====  =====  =====  ======  ====  ========  ====
banks' inputs, interface flops to memories  0.120  0.440  0.036   0.355   119     0.140    61
directory inputs                            0.133  0.363  0.039   0.269    12     0.151    10
port paths                                  0.136  0.286  0.002   0.152    12     0.159    11
readout FIFO                                0.152  0.153  0.001   0.003   939     0.166   869
channel control                             0.152  0.147  0.001  -0.004   151     0.166   122
trigger                                     0.155  0.150  0.001  -0.003   117     0.169    99
directory control                           0.156  0.155  0.001   0.001   177     0.168   132
read return path                            0.157  0.134  0.000  -0.022   507     0.167   485
capture control                             0.159  0.163  0.002   0.006   398     0.171   374
reset control                               0.160  0.133  0.000  -0.026     7     0.165     7
registers and AXI slave                     0.160  0.179  0.001   0.020   240     0.170   206
banks' inputs, selection into the flops     0.162  0.182  0.006   0.026   396     0.172   386
readout loop generator                      0.164  0.176  0.002   0.015   117     0.182   108
readout mapping and control                 0.167  0.160  0.002  -0.005    89     0.178    83
ADC input registers                         0.175  0.132  0.000  -0.042    12     0.175    12
timestamp                                   0.181  0.147  0.001  -0.033    14     0.184    14
crossings smp_clk and axi_clk               0.193  0.760  0.010   0.577     2     0.251     0
segment store control                       0.196  0.151  0.001  -0.044     2     0.196     2
partitions' words into the crossbar         0.299  0.776  0.009   0.486     0     0.343     0
clock-gating checks                         0.386  0.212  0.003  -0.172     0     0.390     0
reset recovery and removal                  0.393  0.352  0.020  -0.021     0     0.396     0
samples and trigger into the partitions     0.559  0.421  0.002  -0.136     0     0.572     0
configuration into the partitions           0.562  0.421  0.001  -0.139     0     0.582     0
scan links between partitions               0.592  0.831  0.062   0.301     0     0.607     0
resets into the partitions                  0.624  0.541  0.009  -0.075     0     0.651     0
directory reads                             1.583  1.780  0.003   0.199     0     1.610     0
bank reads                                  1.951  2.212  0.000   0.262     0     1.968     0
==========================================  =====  =====  =====  ======  ====  ========  ====

Worst paths
-----------

Bank reads. The memory's own clock to ``A_DOUT`` takes 7.198 ns of the
7.5 ns, and the memory's clock pin is reached 0.154 ns after the read pin
flop's, against 0.247 ns of shared clock path credit::

    2.9428  ^ u_seg_store.g_bank[4].u_bank.u_macro/A_CLK
    7.1983  10.1412  ^ u_seg_store.g_bank[4].u_bank.u_macro/A_DOUT[1]
    0.0003  10.1415  ^ u_seg_store.u_xbar.pins[4][1]$_DFF_PP0_/D
            10.2885  ^ u_seg_store.u_xbar.pins[4][1]$_DFF_PP0_/CLK
   -0.2500  10.0385    clock uncertainty
    0.2469  10.2854    clock reconvergence pessimism
   -0.3163   9.9691    library setup time
            -0.1724    slack (VIOLATED)

=========  ======================  ======================
Banks      Failing read endpoints  Column (from the west)
=========  ======================  ======================
0, 2       64, 1                   first
3, 4, 5    62, 64, 64              second
6, 8       21, 8                   third
10, 11     23, 2                   fourth
=========  ======================  ======================

Banks' inputs, selection into the flops. The worst path runs from a capture
channel's bank select through the write hit, the read grant and the address
multiplexer into a bank's address flop. Of its 7.328 ns of cells, 2.592 ns are
in five cells that hold repair added (three ``sg13g2_dlygate4sd3_1`` of 0.77,
0.90 and 0.67 ns and two buffers)::

    0.5226   3.6877  v u_seg_store.g_capture[3].u_capture.wr_bank[6]$_DFFE_PP0P_/Q
    0.7677   4.4596  v hold110930/X (sg13g2_dlygate4sd3_1)
    0.5630   7.8958  v _29830_/Y (sg13g2_nand2_2)
    0.9015   8.8160  v hold110755/X (sg13g2_dlygate4sd3_1)
    0.6728  10.5705  v hold110756/X (sg13g2_dlygate4sd3_1)
    0.0003  10.5708  v u_seg_store.u_xbar.bank_addr[92]$_DFFE_PP0P_/D
           -0.6313    slack (VIOLATED)

Readout loop generator. The path from a level's stride into the next level's
sum passes 33 cells, most of them a carry ripple of ``o21ai`` gates and
inverters, and setup repair used a delay cell as a buffer near its end::

    0.4460   3.6392  v u_seg_store.u_generator.level_stride[3][1]$_DFF_PN0_/Q
    0.2568   7.2744  ^ _26361_/Y (sg13g2_o21ai_1)
    0.3659   9.7370  v rebuffer104945/X (sg13g2_dlygate4sd1_1)
    0.0003  10.0535  v u_seg_store.u_generator.level_sum[4][25]$_DFFE_PN0P_/D
           -0.0424    slack (VIOLATED)

Crossings between ``smp_clk`` and ``axi_clk``. A channel's staging bank range
reaches the shadow copy's refusal flop through eleven repeaters, which take
2.5 ns. Another 0.878 ns are hold cells at the refusal flop, and the setup
uncertainty is 0.55 ns with the phase window::

    0.4767   3.1401  ^ u_config_regs.gen_chan[1].u_banks.gen_bit[3].gen_flop.bit_q$_DFFE_PP0P_/Q
    0.3944   5.6551  ^ load_slew94871/X (sg13g2_buf_1)
    0.6578   9.1495  v hold106675/X (sg13g2_dlygate4sd3_1)
    0.0003   9.3706  v u_shadow_config.refuse_static_q$_DFF_PP0_/D
   -0.5500   9.6195    inter-clock uncertainty
           -0.0696    slack (VIOLATED)

Partition, sine table. The path from the NCO's odd phase into the table's
slope register passes 29 cells, most of them of the smallest drive::

    0.5008   1.5125  v u_nco.phase_odd[11]$_DFF_PN0_/Q
    0.3933   2.7052  v _17186_/Y (sg13g2_nand2_1)
    0.3378   6.8954  v _32698_/Y (sg13g2_nand3_1)
    0.0005   7.9245  v g_slot[1].u_sine_table.slope_direct[1]$_DFF_PN0_/D
           -0.0431    slack (VIOLATED)

Fixes
-----

The classes are taken in the order of their failing endpoints.

1. Bank reads (309 failing, 459 more within 0.2 ns). No logic lies on the path,
   so the memories' clock pins must be brought forward against their read pin
   flops at the clock tree. The worst bank needs at least 0.172 ns more than
   today, where its clock pin is 0.154 ns behind the flop's, plus whatever
   shared clock path credit (0.247 ns today) the new branch gives up, and a
   margin. The second column (banks 3 to 5) and bank 0 need it most. The lead
   comes off the hold of the interface flops' paths into the memories, which
   keep 3.83 ns of setup but only +0.120 ns of hold at the fast corner
   (``func``), with 119 endpoints under 0.2 ns and 530 under 0.3 ns. Those
   paths will need hold cells, to be priced in area before the tree is built.
2. Readout loop generator (9 failing, 99 within 0.2 ns). The stride-to-sum
   adder must become a faster adder in synthesis or be split over the cycle
   that the program latch already gives, and setup repair should not use delay
   cells as buffers.
3. Banks' selection into the interface flops (3 failing, worst -0.631 ns). The
   path holds 4.74 ns of logic and 2.59 ns of hold cells. The hold paths that
   these cells serve must be found and mended on their own branches, off this
   path, whose worst case would keep about +1.96 ns without them.
4. Crossings between ``smp_clk`` and ``axi_clk`` (2 failing). The refusal check
   of the staging bank ranges must lose most of its 2.5 ns of wire, by placing
   the check near the staging registers or by taking the wire before the
   crossing. The hold cells at the refusal flop and the 0.55 ns of uncertainty
   stay.
5. Trigger (1 failing at -0.001 ns, 7 within 0.2 ns). The 32-bit trigger
   counter's increment needs a faster adder.
6. Partition (1 failing, sine table). Every datapath class of the partition is
   within 0.12 ns of failing (mixer, combs, NCO accumulator, half-band FIR and
   CIC integrators), so the partition's layout at 7.5 ns must be repaired
   against the faster period as a whole, starting with the sine table's
   lookup. The NCO and CIC recursions themselves keep +0.093 and +0.120 ns.

Not timed
---------

Only the cases of the table were timed: the partition's hold, its ``func_bol``
mode and both levels' ``shift`` mode were not, nor setup at the fast corner,
hold at the slow corner or the typical corner. The top was timed through the
partition's views of release 1.3, which were made at 8.333 ns. Their arcs do
not depend on the period, but views made at 7.5 ns were not compared, and
paths through a partition are timed only by its view, not flat. Slew,
capacitance and fanout were not checked, and the sign-off command was not run
at 7.5 ns. The layout of the faster grade itself was not timed.

The script's first run stopped on 20 endpoints in no class, the flops of the
segment store's own level (readiness, bank gate enable and the FIFO's reset
handshake), which became the class "segment store control". A copy of the
build without the top's slow-corner parasitics stops the target with
``missing .../burgas_ddc/signoff/parasitics/slow_1p08V_125C.spef``.
