# expect: technology other_tech belongs to no kit that recoup knows
design gcd
def @BLOCK@/6_final.def
lef @WORK@/other_tech.lef @NLDM@/../../lef/asap7sc7p5t_28_L_1x_220121a.lef \
    @NLDM@/../../lef/asap7sc7p5t_28_R_1x_220121a.lef @NLDM@/../../lef/asap7sc7p5t_28_SL_1x_220121a.lef
netlist @BLOCK@/6_final.v
mode func @BLOCK@/6_final.sdc
corner WC slow @SLOW_LIBS@
corner TC typical @TYPICAL_LIBS@
corner BC fast @FAST_LIBS@
rcx WC @RCX@
rcx BC @RCX@
