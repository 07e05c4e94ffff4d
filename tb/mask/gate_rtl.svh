`define MASK_GATE_ENABLES {dut.u_clock_reset.u_gate_channel3.enable, dut.u_clock_reset.u_gate_channel2.enable, dut.u_clock_reset.u_gate_channel1.enable, dut.u_clock_reset.u_gate_channel0.enable}
