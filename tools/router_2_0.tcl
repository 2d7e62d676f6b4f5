# Setup repair works harder and places again around the logic that it rebuilds. At 769 ps the repair
# otherwise stops at the worst end and leaves ends that it could still close.
set_effort high
set_opt_config -close_reachable 1
