# Hand-off abstract of the final layout (VIEW_LEF): pins and obstructions of the block for placing it at the top
read_db $::env(LAYOUT_DB)
write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
puts "wrote $::env(VIEW_LEF)"
