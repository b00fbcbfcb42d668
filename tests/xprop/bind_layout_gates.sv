// Gate watch for a routed netlist, where the tree's repair has sized the
// clock gates up to ICGx8DC
bind ICGx8DC_ASAP7_75t_L gate_enable_watch u_enable_watch (.CLK(CLK), .ENA(ENA));
