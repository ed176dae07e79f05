# Mode reads with scan_en left free, an ECO stage test

# Put sdc_scan_en_free back to 1 when the stage changes or clears it, so that the next mode read
# finds it as flow.sdc leaves it
trace add variable ::sdc_scan_en_free {write unset} {apply {{args} {set ::sdc_scan_en_free 1}}}
set ::sdc_scan_en_free 1
puts "held sdc_scan_en_free at 1"

# Time the modes again, which must stop the stage
time_modes edited
puts "the modes were timed with scan_en free"
