design tiny_top
odb start.odb
netlist start.v
mode func func.sdc
corner ss slow asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
corner tt typical asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
corner ff fast asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
rcx ss rules_ss.rules
rcx ff rules_ff.rules
