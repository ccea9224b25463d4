rtl/amo_pkg.sv
rtl/amo_ahb.sv
rtl/amo_bank.sv
rtl/amo_bank_execute.sv
rtl/amo_bank_waiters.sv
rtl/amo_counters.sv
rtl/amo_order.sv
rtl/amo_request.sv
rtl/amo_reset.sv
rtl/amo_ring.sv
rtl/amo_slice.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/sram_256x32.sv
rtl/synchronizer.sv
tb/models/fakeram7_256x32.sv
tb/models/fakeram_256x128.sv
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
tests/reset_xcheck_tb.sv
