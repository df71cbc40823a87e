# UNROUTED[N] of release 1.2: a read clears the counter as a write does. The read returns the count
# with the event of its own cycle, which the read data already takes from before the clear, so only
# the clear term of each counter changes: it takes top_access (_01440_) in place of the top write.
disconnect _10869_/A
connect _10869_/A _01440_
disconnect _11009_/A
connect _11009_/A _01440_
disconnect _11159_/A
connect _11159_/A _01440_
disconnect _11293_/A
connect _11293_/A _01440_
