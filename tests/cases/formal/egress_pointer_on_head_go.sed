s/if (load || skip) begin/if (head_go || skip) begin/
