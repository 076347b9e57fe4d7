# expect: database not detail routed: [0-9]+ unrouted signal nets \(first 
design gcd
odb @BLOCK@/4_cts.odb
netlist @BLOCK@/6_final.v
mode func @BLOCK@/6_final.sdc
corner WC slow @SLOW_LIBS@
corner TC typical @TYPICAL_LIBS@
corner BC fast @FAST_LIBS@
rcx WC @RCX@
rcx BC @RCX@
