design tiny_top
odb start.odb
netlist start.v
mode func func.sdc
corner ss slow lib/tiny7_L_ss.lib lib/tiny7_R_ss.lib
corner tt typical lib/tiny7_L_tt.lib lib/tiny7_R_tt.lib
corner ff fast lib/tiny7_L_ff.lib lib/tiny7_R_ff.lib
rcx ss rules_ss.rules
rcx ff rules_ff.rules
