# The abstract as write_abstract_lef -bloat_occupied_layers alone writes it.
read_db $::env(CASE_IN)
write_abstract_lef -bloat_occupied_layers $::env(CASE_OUT)
