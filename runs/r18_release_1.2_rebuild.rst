r18: release 1.2 rebuilt from its commit
========================================

Release 2.0 changes the RTL, the constraints and the floorplan scripts of this
tree, so release 1.2 is no longer built from the tree itself. ``make
release-1.2`` takes the tree of commit 34527f4 (release 1.2 as run r16 signed
it off) into ``build/release_1.2/tree`` with ``git archive``, runs that tree's
own ``make layout`` into ``build/release_1.2/build`` at its own thread count,
and compares each level's final DEF and GDS with the sums of run r16's build
(``runs/r16_layout.sha1``).

The run was made from commit 77901c9 with an empty build folder::

    cd build/release_1.2/build && sha1sum --check --strict runs/r16_layout.sha1
    barito_link/final.def: OK
    barito_link/final.gds: OK
    barito_er/final.def: OK
    barito_er/final.gds: OK
    release 1.2 rebuilt from commit 34527f4: DEF and GDS of both levels equal to run r16's

Both levels came out bit-identical to run r16. The sign-off of release 1.2 was
not repeated, since its inputs are those of run r16. The target needs the
repository's history. Given a commit that the checkout lacks (``make
release-1.2 RELEASE_1.2_COMMIT=0123456``) it stopped with the message that
the commit of release 1.2 is not in this checkout.
