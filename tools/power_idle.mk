# ============================================================================
# power_idle.mk
# Simulator command line of the power runs
# ============================================================================

# Words filled by scripts/power_idle.py: {top}, {files}, {plusargs}, the
# activity file {activity}, its scope {scope} and its start {from} in ps.
# Registers, memories and the cells' state tables start at 0, so that no net
# spends the run unknown and drops out of the activity, as in the two-state
# run of sign-off.
POWER_SIM = poppy sim -D FUNCTIONAL -nospecify --threads $(CHECK_THREADS) --x-initial 0 -initreg 0 \
            --activity {activity} --activity-scope {scope} --activity-from {from} \
            --top {top} {files} {plusargs}

# Word filled by scripts/power_idle.py: {script}. The power runs take the
# timer of OpenROAD, as sign-off does. From the same activity and extraction
# laypnr's report_power gave the same switching power but about 30% less
# internal power in each scan flop, so the workload's total fell 23% short of
# sign-off's.
POWER_TIMER = openroad -threads $(CHECK_THREADS) -no_splash -exit {script}
