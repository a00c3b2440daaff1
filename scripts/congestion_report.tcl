# -----------------------------------------------------------------------------
# congestion_report.tcl
# Global route overflow before congestion iterations
# -----------------------------------------------------------------------------
read_db $::env(STAGE_ODB)
set_thread_count $::env(THREADS)

source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl

# The flow's router removes its last overflow in extra iterations. Without
# them the report keeps the edges that those iterations had to clear.
global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT) -verbose
