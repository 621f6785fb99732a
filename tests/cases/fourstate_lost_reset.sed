# The lookup port register of a west lane loses its reset.
/if (!rst_n) begin/{
  N
  s/if (!rst_n) begin\(\n *head_valid <= 1'b0;\)/if (1'b0) begin\1/
}
