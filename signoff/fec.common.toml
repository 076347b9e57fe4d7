# FEC test block: modes, macros and allowed structures shared by every configuration

[[mode]]
name = "func"
sdc = ["tests/cases/fec/flow/func.sdc"]
vars = { FEC_SIZE = "$size" }

[[mode]]
name = "ref"
sdc = ["tests/cases/fec/flow/ref.sdc"]
vars = { FEC_SIZE = "$size" }

# The SRAM has no -40 C view, so its -55 C view stands in at the fast corner
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
model = ["tests/cases/fec/rtl/macros/RM_IHPSG13_1P_64x64_c2_bm_bist.v"]
lib = { slow = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$FLOW_HOME/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[timing.macro_pin]]
name = ["*u_ram/A_DOUT*"]
reason = "the kit's views give A_DOUT a load limit of 6.4e-14 in a library counted in pF; the SDC holds it to 64 fF"

[[allow]]
what = "latch"
names = ["u_msg.g_lane*.u_*_array.*"]
reason = "the check-to-variable messages are kept in latch arrays"
