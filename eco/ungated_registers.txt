u_regs.hold the drain hold changes only on a CONTROL write or a core reset, and a gate for one flop costs as much as the flop; its spare flop takes the ungated core_clk leaf of u_regs.flush_request
