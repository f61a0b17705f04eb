/^  PIN cfg_req_bank$/,/^  END cfg_req_bank$/d
