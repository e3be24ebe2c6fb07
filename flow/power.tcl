# POWER GRID
# M1 and M2 rails under the rows, M5 straps across the rows and denser ones over the register files (whose supply pins
# are M4 bars), M6 and M7 straps that carry the current between M5 and the mesh, and an M8/M9 mesh that carries the
# block's supply pins. Widths and pitches are derived in the plan's power grid section.
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# RAILS AND STRAPS
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.8 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.8 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 0.25 -pitch 4.5 -offset 2.3
# The feed points lie on every tenth M9 strap of a rail, so M9 keeps the 5.4 um pitch of their columns.
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 0.4 -pitch 5.4 -offset 2.5

# VIAS
# Every array above M5 gets its cut pitch, since the default arrays of pdngen break the deck's V6 spacing, and their
# V8 arrays fail sign-off's trace of the GDS wires.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# REGISTER FILES
# No halo, because rows start 1.35 um above a register file and a halo would strip their M2-to-M5 vias.
define_pdn_grid -name macros -voltage_domains CORE -macro -default -orient {R0 R180 MX MY} -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.35 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6} -cut_pitch {0.078 0.078}

pdngen
