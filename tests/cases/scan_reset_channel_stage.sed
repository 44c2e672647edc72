# Bad input for the reset simulation: the valid bit of a spine channel stage loses its reset.
/if (!rst_n) begin/,/end else begin/{
  /valid_q <= 1'b0;/d
}
