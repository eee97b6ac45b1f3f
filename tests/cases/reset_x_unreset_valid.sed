# Read-return valid left out of its reset
/if (!rst_n) begin/{
n
/^ *cache_rd_valid <= 1'b0;$/d
}
