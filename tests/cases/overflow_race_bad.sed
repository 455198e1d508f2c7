# Count every forced overwrite twice
s/overflow_count + 16'd1;/overflow_count + 16'd2;/
