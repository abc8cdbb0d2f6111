# Reset synchronizer flip-flops

# Keep every flip-flop of the reset synchronizers
# The RTL keeps the copies of the core synchronizer's last stage but not the
# stage itself. Once the registers are split into bits, opt_merge then folds
# the stage into one of its copies, and that copy drives every load of the
# stage as well, from the edge that the copy was placed for.
set reset_flops [tee -q -s result.string select -list {tpb_reset_sync*/t:$aldff} {tpb_reset_sync*/t:$adff}]
puts "keep_reset_synchronizers: keeping [llength $reset_flops] flip-flop cells"
setattr -set keep 1 {tpb_reset_sync*/t:$aldff} {tpb_reset_sync*/t:$adff}
