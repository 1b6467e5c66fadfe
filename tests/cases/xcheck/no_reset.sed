# cfg_out_valid loses its reset
/if (rst) begin/,/end else begin/{
/cfg_out_valid <= 1'b0;/d
}
