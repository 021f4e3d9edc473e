# Rename an east input in a copy of a timing view, a bad input for the Liberty readback
s/pin("snprsp_valid")/pin("snprsp_vld")/
