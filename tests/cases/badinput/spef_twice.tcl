# expect: spef_twice.tcl, line 13: spef for corner WC given twice
design gcd
odb @BLOCK@/6_final.odb
netlist @BLOCK@/6_final.v
mode func @BLOCK@/6_final.sdc
corner WC slow @SLOW_LIBS@
corner TC typical @TYPICAL_LIBS@
corner BC fast @FAST_LIBS@
rcx WC @RCX@
rcx BC @RCX@
spef WC @BLOCK@/6_final.spef
spef BC @BLOCK@/6_final.spef
spef WC @BLOCK@/6_final.spef
