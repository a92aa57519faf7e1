source [file join [file dirname [file normalize [info script]]] ../../../constraints/ct_slice.sdc]
set_input_delay -clock clk 100 [get_ports lu_keys*]
