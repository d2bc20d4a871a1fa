# fifo_count holds its value in reset instead of clearing, which a start of zeros hides
s/      fifo_count <= 3'd0;/      fifo_count <= fifo_count;/
