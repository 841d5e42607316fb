set "::so::activity(clk)" {2.1254e+09 0.499469}
set "::so::activity(u_dispatch.u_pass_gate.u_icg.CLK)" {2.1254e+09 0.499469}
set "::so::activity(u_dispatch.u_pass_gate.u_icg.GCLK)" {1.00106e+09 high}
set "::so::activity(u_dispatch.u_pass_gate.u_icg.ENA)" {1.2e+08 0.474}
