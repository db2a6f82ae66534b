# Written by eco/eco1_frozen.py (make eco1-frozen) from the ECO plan:
# the released gates that the patch removes and the registers that it
# adds. make eco1 fails if the plan of a rebuilt release differs.
[frozen]
except = [
    "u_credit_deadline/_2102_",
    "u_credit_deadline/_2103_",
    "u_credit_deadline/_2104_",
    "u_credit_deadline/_2105_",
    "u_credit_deadline/_2258_",
    "u_credit_deadline/_2261_",
    "u_credit_deadline/_2262_",
    "u_credit_deadline/_2263_",
    "u_credit_deadline/_2264_",
    "u_credit_deadline/_2265_",
    "u_credit_deadline/_2267_",
    "u_credit_deadline/_2269_",
    "u_credit_deadline/_2270_",
    "u_credit_deadline/_2271_",
    "u_credit_deadline/_2272_",
    "u_credit_deadline/_2273_",
    "u_credit_deadline/_2274_",
    "u_credit_deadline/_2278_",
    "u_credit_deadline/_2280_",
    "u_credit_deadline/_2282_",
    "u_credit_deadline/_2285_",
    "u_credit_deadline/_2286_",
    "u_credit_deadline/_2291_",
    "u_credit_deadline/_2293_",
    "u_credit_deadline/_2294_",
    "u_credit_deadline/_2295_",
    "u_credit_deadline/_2298_",
    "u_credit_deadline/_2300_",
    "u_credit_deadline/_2301_",
    "u_credit_deadline/_2304_",
    "u_credit_deadline/_2308_",
    "u_credit_deadline/_2311_",
    "u_credit_deadline/_2314_",
    "u_credit_deadline/col_silent[0]$_SDFFE_PP0P_",
    "u_credit_deadline/col_silent[1]$_SDFFE_PP0P_",
    "u_credit_deadline/col_silent[2]$_SDFFE_PP0P_",
    "u_credit_deadline/col_silent[3]$_SDFFE_PP0P_",
    "u_credit_deadline/g_deadline[1].g_silent.expired_last$_SDFF_PP0_",
    "u_credit_deadline/g_deadline[1].g_silent.silent_count[0]$_SDFFE_PP0P_",
    "u_credit_deadline/g_deadline[1].g_silent.silent_count[2]$_SDFFE_PP0P_",
    "u_credit_deadline/g_deadline[1].g_silent.silent_count[4]$_SDFFE_PP0P_",
    "u_credit_deadline/g_deadline[1].g_silent.silent_count[6]$_SDFFE_PP0P_",
    "u_credit_deadline/g_timeout[4].remaining[15]$_SDFFE_PP0P_",
]
