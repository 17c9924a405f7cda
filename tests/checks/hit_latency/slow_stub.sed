0,/^  \/\/ response pins/s/^  \/\/ response pins/  logic [2:0] response_late;\n\n&/
s/^      rsp_valid <= 1'b0;/&\n      response_late <= '0;/
s/^      rsp_valid <= take_head & !drop\[head\] & port_grant;/      response_late <= {response_late[1:0], take_head \& !drop[head] \& port_grant};\n      rsp_valid <= response_late[2];/
