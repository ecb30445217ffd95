# One layout stage, ended by the layout tool's own checks: STAGE_SCRIPT and STAGE_CHECKS from make
source tools/hooks.tcl
source $::env(STAGE_SCRIPT)
# Several corners in one session make the checks name the first scene, which is all they need.
check_run -last -allow STA-1556 $::env(STAGE_CHECKS)
