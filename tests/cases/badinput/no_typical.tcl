# expect: need exactly one corner of role typical, found 0
design gcd
odb @BLOCK@/6_final.odb
netlist @BLOCK@/6_final.v
mode func @BLOCK@/6_final.sdc
corner WC slow @SLOW_LIBS@
corner BC fast @FAST_LIBS@
rcx WC @RCX@
rcx BC @RCX@
