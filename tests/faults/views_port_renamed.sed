s/get_ports {sbi_sof}/get_ports {sbi_start}/
