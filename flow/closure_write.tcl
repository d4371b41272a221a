source flow/load.tcl
source flow/checks.tcl
source flow/reports.tcl
source flow/stream.tcl
read_physical_views
read_def $out/closed.def
set ::clock_tree_built 1
read_constraints $sdc_file
set_thread_count $route_threads
global_connect
check_supplies

# DATABASE, NETLIST AND GDS
# The parasitics come from flow/closure_extract.tcl, which reads this database in a session of its
# own: extracted in this session, after read_def, run 20's closed top read setup +21.0 ps at SS
# where the same database read by read_db gave +13.2 ps, as sign-off did (runs/run20.rst).
write_db $out/closed.odb
write_verilog $out/closed.v
write_stream $out/closed.def $out/closed.gds
