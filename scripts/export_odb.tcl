# Database of a routed DEF for the open tools

foreach lef $::env(EXPORT_LEFS) {
  read_lef $lef
}
read_def $::env(EXPORT_DEF)
write_db $::env(EXPORT_ODB)
puts "export: wrote $::env(EXPORT_ODB) from $::env(EXPORT_DEF)"
