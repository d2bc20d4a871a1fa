# pix_sop of an empty drain follows the eop flag of the next entry instead of staying low
s/pix_sop <= (fifo_count != 3'd0) \&\& !fifo_eop\[read_pointer\];/pix_sop <= !fifo_eop[read_pointer];/
