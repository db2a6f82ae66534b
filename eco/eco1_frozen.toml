# Written by eco/eco1_frozen.py (make eco1-frozen) from the ECO plan:
# the released gates that the patch removes and the registers that it
# adds. make eco1 fails if the plan of a rebuilt release differs.
[frozen]
except = [
    "u_credit_deadline/col_silent[0]$_SDFFE_PP0P_",
    "u_credit_deadline/col_silent[1]$_SDFFE_PP0P_",
    "u_credit_deadline/col_silent[2]$_SDFFE_PP0P_",
    "u_credit_deadline/col_silent[3]$_SDFFE_PP0P_",
    "u_credit_deadline/g_deadline[1].g_silent.expired_last$_SDFF_PP0_",
    "u_credit_deadline/g_deadline[1].g_silent.silent_count[0]$_SDFFE_PP0P_",
    "u_credit_deadline/g_deadline[1].g_silent.silent_count[2]$_SDFFE_PP0P_",
    "u_credit_deadline/g_deadline[1].g_silent.silent_count[4]$_SDFFE_PP0P_",
    "u_credit_deadline/g_deadline[1].g_silent.silent_count[6]$_SDFFE_PP0P_",
]
