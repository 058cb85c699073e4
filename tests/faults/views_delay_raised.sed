/-max .*get_ports {sbi_data\[7\]}/s/^set_input_delay 4\.500000 /set_input_delay 9.500000 /
