# Bad input for the reset simulation: the APB read data register loses its reset.
/if (!presetn) begin/,/end else begin/{
  /prdata_q <= '0;/d
}
