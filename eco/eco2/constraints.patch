--- a/constraints/burgas_ddc.sdc
+++ b/constraints/burgas_ddc.sdc
@@ -80,11 +80,20 @@
     set_output_delay {*}$outside -min 0.0 $outputs
 }
 
-# reset ports assert at any time and are released through a two-flop synchronizer in each domain that they
-# reach, so only a bound on the wire to those flops is kept and the hold check on it is dropped
-set reset_ports [get_ports {smp_rst_n axi_rst_n rd_rst_n}]
-set_max_delay 5.0 -from $reset_ports -ignore_clock_latency
-set_false_path -hold -from $reset_ports
+# reset ports, released on their own clocks
+# Each pin is asserted at any time, but its release is a synchronous input on its own domain's clock, with the
+# budget of its edge: smp_rst_n on smp_clk from the west edge, axi_rst_n on axi_clk from the south edge and
+# rd_rst_n on rd_clk from the east edge. Setup and hold are checked into the first flop of the domain's reset
+# synchronizer, which the release reaches alone while test_mode is 0, so that a release launched by a flop of
+# the chip on that clock is taken at a known edge. A release from another clock is still taken, at most one
+# edge later. In scan shift the pins reach every flop through the synchronizers' bypass, and the shift
+# constraints keep their own bound for that.
+set_input_delay {*}$smp_ports -max 3.3 [get_ports smp_rst_n]
+set_input_delay {*}$smp_ports -min 0.0 [get_ports smp_rst_n]
+set_input_delay {*}$axi_ports -max 7.5 [get_ports axi_rst_n]
+set_input_delay {*}$axi_ports -min 0.0 [get_ports axi_rst_n]
+set_input_delay {*}$rd_ports -max 4.5 [get_ports rd_rst_n]
+set_input_delay {*}$rd_ports -min 0.0 [get_ports rd_rst_n]
 
 # rd_clk has no phase relation to smp_clk. The only paths between them are the readout fifo's Gray pointers
 # into two-flop synchronizers, the fifo entries read on rd_clk once the synchronized write pointer shows them
