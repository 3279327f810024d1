# Repair settings of the engine's back end. The reset arc to qry_ready and
# res_valid can't meet its bound in the flow, and repair would stop there;
# it goes on to close the ends that can meet.
set_opt_config -close_reachable 1
