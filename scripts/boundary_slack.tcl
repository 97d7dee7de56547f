# worst setup or hold slack through each partition pin, one line per pin, flat or through the partitions' views
source scripts/$::env(CHECK_DESIGN).tcl

set out [open $::env(CHECK_OUT) w]
set kind [dict get {setup max hold min} $::env(CHECK_KIND)]
set pins [get_pins -quiet {u_chan*/out_* u_chan*/adc* u_chan*/trig_* u_chan*/cfg_* u_chan*/rst_n}]
if {[llength $pins] == 0} { error "no partition pins found" }
foreach pin $pins {
    set paths [find_timing_paths -through $pin -path_delay $kind -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        puts $out "[get_full_name $pin] none"
        continue
    }
    set path [lindex $paths 0]
    puts $out [format "%s %.4f %s %s" [get_full_name $pin] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out
puts "boundary: [llength $pins] pins written to $::env(CHECK_OUT)"
