# Parasitics of an ECO session's input database, in a session of its own that
# saves nothing: extract_parasitics rewrites the wires that it measures, and a
# database saved after it is no longer the router's (OpenROAD issue 11471:
# a clean route read 599 DRC violations after extraction). One RC rule set
# serves every corner, so one SPEF serves the session at any corner; nets that
# earlier sessions added have no wires yet and get none.

source [pwd]/flow/common.tcl
read_stage $flow_dir/$::env(SESSION_INPUT).odb SS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/$::env(SESSION_INPUT).spef.tmp
file rename -force $flow_dir/$::env(SESSION_INPUT).spef.tmp $flow_dir/$::env(SESSION_INPUT).spef
