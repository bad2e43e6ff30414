# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND STRAPS
# The partition stops at met4, so its straps are the pins that the top's met5
# grid lands on.
define_pdn_grid -name stripe -voltage_domains CORE -pins met4
add_pdn_stripe -grid stripe -layer met1 -width 0.48 -pitch 5.44 -offset 0 -followpins
add_pdn_stripe -grid stripe -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_connect -grid stripe -layers {met1 met4}
