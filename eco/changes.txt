# Points of the routed top of 1.2 that release 1.3 changes

# Each line holds an output port, and then the reason. Bit 511 (place 7) keeps the sorted word's bit 63, which is 0,
# and is not listed.
out_data[63]     bit 63 of place 0 carries port 0's enable of the word's sweep, where 1.2 gave the sorted word's bit 63, which is 0
out_data[127]    bit 63 of place 1 carries port 1's enable of the word's sweep, where 1.2 gave 0
out_data[191]    bit 63 of place 2 carries port 2's enable of the word's sweep, where 1.2 gave 0
out_data[255]    bit 63 of place 3 carries port 3's enable of the word's sweep, where 1.2 gave 0
out_data[319]    bit 63 of place 4 carries the suspect flag, a sweep less than 16 cycles from its neighbour, where 1.2 gave 0
out_data[383]    bit 63 of place 5 carries the map miss of the word, where 1.2 gave 0
out_data[447]    bit 63 of place 6 carries the port miss of the word's sweep, where 1.2 gave 0
