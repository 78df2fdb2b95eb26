# DEF of a database, for the layout picture

read_db $::env(IMAGE_DB)
puts "write_def: writing $::env(IMAGE_DEF)"
write_def $::env(IMAGE_DEF)
