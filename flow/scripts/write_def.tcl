# Placed design as DEF

read_db $::env(DESIGN_DB)
write_def $::env(DEF_OUT)
puts "Flow: wrote $::env(DEF_OUT)"
