# Strict constraint session

# End the run on clocking and timing alone; placement steps judge the rest
check_run {clocked timed}
source $::env(LAYOUT_SCRIPT)
