# expect: rcx_twice.tcl, line 10: rcx for corner WC given twice
design gcd
odb @BLOCK@/6_final.odb
netlist @BLOCK@/6_final.v
mode func @BLOCK@/6_final.sdc
corner WC slow @SLOW_LIBS@
corner TC typical @TYPICAL_LIBS@
corner BC fast @FAST_LIBS@
rcx WC @RCX@
rcx WC @RCX@
rcx BC @RCX@
