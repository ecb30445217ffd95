# One layout stage, ended by the layout tool's own checks: STAGE_SCRIPT and STAGE_CHECKS from make
source $::env(STAGE_SCRIPT)
check_run -last $::env(STAGE_CHECKS)
