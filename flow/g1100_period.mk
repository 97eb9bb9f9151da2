# The 1.1 GHz grade's core clock period in ps, which the constraints read as
# CORE_PERIOD_PS in synthesis, in every stage of the layout and in sign-off.
export CORE_PERIOD_PS = 909
