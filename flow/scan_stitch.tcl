# ==============================================================================
# scan_stitch.tcl    Scan chains stitched by place
# ==============================================================================

# Sourced after a first global placement. The register copies made later by
# cloning are stitched in by flow/scan_restitch.tcl.

source flow/scan_chains.tcl

set block [ord::get_db_block]

foreach entry [plan_chains] {
  lassign $entry index root chain
  set net  [link_chain $chain [port_net "scan_in\[$index\]"]]
  set out  [$block findBTerm "scan_out\[$index\]"]
  set tied [$out getNet]
  $out disconnect
  $out connect $net
  if {$tied ne "NULL"} {
    sweep $tied
  }
  report_chain $index $root $chain
}
