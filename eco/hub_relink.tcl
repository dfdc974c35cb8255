# Top carried forward with the ECO bank's abstract

# Read the kit, the ECO bank's abstract and the start's layout
foreach lef $::env(RELINK_LEFS) {
  read_lef $lef
}
read_def $::env(RELINK_START_DEF)

# Write the top again, unchanged, over the new abstract
write_def $::env(RELINK_DEF)
write_db $::env(RELINK_DB)
puts "relink: wrote $::env(RELINK_DEF) and $::env(RELINK_DB)"
