# expect: Liberty missing a master of the database: [A-Za-z0-9_]+, corner WC
design gcd
odb @BLOCK@/6_final.odb
netlist @BLOCK@/6_final.v
mode func @BLOCK@/6_final.sdc
corner WC slow @SLOW_LIBS_NO_INVBUF@
corner TC typical @TYPICAL_LIBS@
corner BC fast @FAST_LIBS@
rcx WC @RCX@
rcx BC @RCX@
