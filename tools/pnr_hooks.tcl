# Place-and-route hooks for laypnr, sourced by every stage after the platform's views

# Electrical repair of the nets of scan_en and test_mode too, which both sign-off modes hold by
# case analysis and which repair_design would otherwise leave with all their loads.
proc repair_design_all {} {
  repair_design -case_ports
}
