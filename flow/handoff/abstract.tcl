# Hand-off abstract

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
file mkdir $out_dir
read_db $::env(DATABASE)

write_abstract_lef -bloat_occupied_layers $out_dir/$level.lef
puts "abstract: wrote $out_dir/$level.lef"
