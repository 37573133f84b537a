# Save a stage

set stage_path $::env(RESULTS_DIR)/$::env(STAGE)
write_db $stage_path.odb
write_def $stage_path.def
puts "saved $stage_path.odb and $stage_path.def"
