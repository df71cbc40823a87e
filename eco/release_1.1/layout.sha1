# Release 1.1 as run r14 built it from a clean checkout of commit 60cd098 (sha1sum of each level's final
# DEF and GDS). make check-start compares the start layouts of release 1.2 with these.
f8a687385c75db68f4e4b1fe7256a66faa2209ba  barito_link/start/final.def
b08870a34e8a0c22369e853acc8ce63a1bb2666a  barito_link/start/final.gds
b90df72e2bf6055df54ac8ca2d92a53b14d6422b  barito_er/start/final.def
91e3f6889627f020bfbfddd600ccd4cd05d57315  barito_er/start/final.gds
