# Points where the metal-only trial differs from release 1.2

# Each line holds a register as the netlists name it, and then the reason. The scheduler's new flag,
# u_read_scheduler.miss_seen, is a new register and needs no line.
u_merge_sort.out_data[63]       bit 63 of place 0 carries the map-miss flag, where 1.2 took it from the sorted words, whose bit 63 is 0
