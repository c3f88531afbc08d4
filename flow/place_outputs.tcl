# placement outputs

# write the placed design as DEF beside the database
write_def $::env(RESULTS_DIR)/3_place.def
