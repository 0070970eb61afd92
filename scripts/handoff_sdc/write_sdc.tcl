source scripts/handoff_sdc/read_level.tcl

# the level's constraints as sign-off reads them
# port delays count from the register nearest the mean clock arrival at every corner, which the
# constraints find on this layout's tree, and the written file names that register's clock pin
set ::clock_tree_built 1
source constraints/${level}_$mode.sdc
# the port loads that the constraints set are timed wrongly until the parasitics are read again
read_parasitics

write_sdc -no_timestamp -digits 3 $folder/${level}_$mode.sdc
write_lines $checks/${mode}_written.txt [timing_figures]
puts "wrote $folder/${level}_$mode.sdc"
