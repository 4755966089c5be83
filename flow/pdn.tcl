# ============================================================================
# pdn.tcl : power grid, M1 rails to M8 straps
# ============================================================================
# Signals route on M1 to M7, beside the M5, M6 and M7 straps. M8 is the
# block's top supply layer and carries its supply pins. The SRAMs have their
# supply pins on M4, under a macro grid of M5 straps.

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================
define_pdn_grid -name core -voltage_domains CORE -pins M8

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.4 -offset 0.513
# M7 and M8 run at half the pitch of a plain grid. Fed from the chip's M9
# straps, the register files in the middle of the die dropped 3.8% with
# straps every 21.6 and 16 um, and 1.9% at these pitches.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch  8.0 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# V6 cuts are spread to the spacing rule, which pdngen's default arrays break
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}

# ============================================================================
# SRAM grid
# ============================================================================
define_pdn_grid -name sram -voltage_domains CORE -macro \
    -cells {fakeram_256x128 fakeregfile_128x64} \
    -halo {1.0 1.0 1.0 1.0}

# Every strap pair lies inside the span of the M4 supply pins, which stop
# 48 nm short of the macro's sides
add_pdn_stripe -grid sram -layer M5 -width 0.120 -spacing 0.072 -pitch 2.4 -offset 0.300

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
