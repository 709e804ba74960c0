source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_COMMON)/eco.tcl
source $::env(TOP_FLOW)/route_markers.tcl

# MARKER ROUNDS ON THE BASE ROUTE
# The ECO route's marker rounds (route_markers.tcl) run on the base run's routed database, with
# the layers and vias that the ECO route sets, from the base route's own report, and the result
# is written as this variant's 5_route.odb. Sign-off takes the ECO's database; this variant shows what the rounds do on the
# markers that a bounded route leaves (vperm.mk, top-route-markers).
read_db $::env(MARKER_SOURCE)/5_route.odb
route_markers_forget
file copy $::env(MARKER_SOURCE_REPORTS)/5_route_drc.rpt $::env(REPORTS_DIR)/5_route_drc.rpt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set tech [ord::get_db_tech]
foreach name $::env(TOP_GRT_VIAS) {
  set property [odb::dbStringProperty_find [$tech findVia $name] OR_DEFAULT]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
  }
}
route_markers_rounds $::env(TOP_ECO_MARKER_ROUNDS) $::env(TOP_ECO_MARKER_WINDOW_UM) \
  $::env(TOP_ECO_ROUTE_ARGS) $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
write_db $::env(RESULTS_DIR)/5_route.odb
