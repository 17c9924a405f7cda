/if (reset) begin/{
n
/hub_hdr_req_valid <= 1'b0;/d
}
