# ------------------------------------------------------------------------------
# pin_access.tcl
# Pin access points of the base for the respin's router
# ------------------------------------------------------------------------------

source flow/openroad.tcl

# Stage databases are saved without access points, and the respin's router
# takes them from its database (-no_pin_access). With pin_access run inside
# the change session, the router also routed the held clock nets, so the
# points are found here, in a session of their own.
read_db $::env(BASE_DIR)/final.odb
set top_layer [dict get {tps_slice M5 tps_top M7} $design]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
pin_access
write_db $out_dir/base_access.odb
