# Reserved tracks of the bad-input case
set reserved_layer Metal5
set reserved_every 5
set reserved_phase 2
