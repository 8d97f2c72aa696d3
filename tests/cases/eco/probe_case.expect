# q takes a and b, or c after the edits
eco_read = old('read') or reg('c_q')
