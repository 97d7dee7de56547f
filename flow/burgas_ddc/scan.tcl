source flow/burgas_ddc/settings.tcl
load_stage

# every flop becomes its scan twin with the shift enable on scan_en; the chains are stitched after placement.
# The twin has two more pins, so the flop is rebuilt under its own name rather than swapped in place.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regsub {^sg13g2_dfrbp} [[$inst getMaster] getName] sg13g2_sdfrbp twin]} continue
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $pins { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
puts "scan: $swapped flops swapped"
save_stage
