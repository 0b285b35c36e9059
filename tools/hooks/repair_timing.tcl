# The router's setup repair cuts its steps short when it takes one end for
# out of reach, and leaves the other ends unrepaired. This has it close the
# ends within reach all the same.
set_opt_config -close_reachable 1
