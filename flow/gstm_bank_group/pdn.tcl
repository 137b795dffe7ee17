set checkpoint 2_2_scan.odb
source flow/scripts/open.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# rails and straps
# the M5 straps are the partition's supply pins, so the top reaches them from M8 with via
# stacks wherever its straps cross
define_pdn_grid -name core -voltage_domains Core -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# bank macros, whose M4 rails meet the straps
define_pdn_grid -name macros -voltage_domains Core -macro -cells fakeram_256x128 -halo {2 2 2 2}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# rails that end on the die edge above and below the west macro come out as pins too, and the
# partition's supply pins must be its M5 straps alone
foreach supply {VDD VSS} {
  foreach bpin [[[ord::get_db_block] findBTerm $supply] getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5"} {
        odb::dbBox_destroy $box
      }
    }
  }
}

check_supplies {VDD VSS}
save_checkpoint 2_3_pdn.odb
