# ==============================================================================
# pdn.tcl : power grid from M1 rails to the M9 mesh
# ==============================================================================
#
# PDN_TCL. Rails on M1 and M2, straps on M5, M6 and M7 over the logic, and a
# mesh on M8 and M9 whose M9 straps are the block's supply pins. The SRAMs' M4
# supply pins join the M5 straps above them.

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# The mesh lands on M7 straps of the widest M7 width, so every connection above
# M5 joins two straps and no via stack leaves a pad. Stacks from M5 straps to
# the M8 mesh took the M8 strap's height on M6 and broke M6.W.2 and V7.M7.EN.1
# (run R07).
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.700
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 21.6 -offset 3.400
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 1.600 -pitch 21.6 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default arrays above M6 break the deck's cut spacing (V6 and V7
# need 45 nm, V8 57 nm), so these connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------------------
# SRAM grid
# ------------------------------------------------------------------------------

set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] ni $sram_masters} {
        lappend sram_masters [$master getName]
    }
}

define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters \
    -orient {R0 R180 MX MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}
