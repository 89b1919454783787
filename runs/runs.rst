..
   -------------------------------------------------------------------------
   runs.rst
   Table of the implementation runs
   -------------------------------------------------------------------------

Runs
====

Every run that decided something is listed below, with its record in this
folder. Slack is at the slow corner with the 5% derates. Before the clock
tree the clocks are ideal and hold is not repaired. Overflow is the global
router's estimate after placement (share of the die over capacity and its
worst cell). DRC counts are the sign-off deck's markers beyond those that stock blocks also show. Area is
the cell area with the SRAMs, and at the tile it includes the eight
partitions.

.. table:: Implementation runs

   =========  =========  ==========  ================  ========  ========  =========  ============  ====  ==========
   Run        Commit     Level       Stage             WNS (ps)  TNS (ps)  Hold (ps)  Overflow      DRC   Area (um2)
   =========  =========  ==========  ================  ========  ========  =========  ============  ====  ==========
   01         c600a44    partition   synthesis         -121      -1,057    n/a        n/a           n/a   6,247
   01         c600a44    spine       synthesis         -14       n/a       n/a        n/a           n/a   3,492
   02 r0      4af4de1    partition   placement         +19.7     0         -7.8       0%            n/a   7,119
   02 r0      4af4de1    tile        placement         -132.6    -2,587    -5.7       7%, 444%      n/a   112,709
   02 base    512d2c0    tile        placement         -25.0     -71.5     -5.7       7%, 466%      n/a   112,654
   02 gate    512d2c0+   tile        placement         +6.6      0         -8.1       21%, 1,170%   n/a   113,282
   02 r2      9ee3556    tile        placement         +41.6     0         -8.0       7%, 324%      n/a   112,659
   02 r4      9ee3556+   tile        placement         +35.8     0         -8.0       5%, 138%      n/a   113,514
   02 final   5db3932    partition   placement         +44.5     0         -10.1      0%            n/a   7,157
   02 final   5db3932    tile        placement         +79.7     0         -8.4       6%, 143%      n/a   114,176
   03 run 3   9a4944b    partition   GDS, sign-off     -54.4     -1,151    +5.3       0             0     7,731
   03 run 4   ba1d06b    partition   GDS, sign-off     -34.5     -34.5     +5.7       0             0     7,790
   04 B       b660994    tile        route, ECO        -13.1     -105      +0.7       0             n/a   n/a
   04 C       60e32af    tile        route, ECO, GDS   -92.4     -5,902    +0.3       0             n/a   n/a
   03 run 6   83bc533    partition   GDS, sign-off     +1.2      0         +9.0       0             0     7,758
   05 start   83bc533    tile        global route      n/a       n/a       n/a        2,716 edges   n/a   n/a
   05 X6      83bc533+   tile        route, ECO        -90.5     -1,427    +0.9       0             n/a   114,843
   05 X8      83bc533+   tile        route, ECO        -13.5     -58       +1.3       0             n/a   n/a
   05 X11     83bc533+   tile        route, ECO        +1.2      0         +0.4       0             n/a   114,746
   05 flow    557f3e4    tile        GDS               +2.5      0         +4.2       0             n/a   114,889
   05 run 2   7f7e282    tile        sign-off          +9.3      0         +2.5       0             0     n/a
   06 run 8   26fc017    partition   sign-off          +1.2      0         +9.0       0             0     7,758
   06 run 10  d4e563b    partition   GDS, sign-off     +28.0     0         +9.2       0             0     7,741
   06 A       b43e005    tile        global route      -250.9    -8,543    n/a        226 edges     n/a   n/a
   06 B       b43e005+   tile        global route      -192.9    -11,001   n/a        298 edges     n/a   n/a
   06 C       b43e005    tile        route             -164.2    -10,773   +1.4       0             n/a   n/a
   06 T2      877e866+   tile        global route      -75.0     -1,281    n/a        84 edges      n/a   n/a
   06 T5      b43e005+   tile        global route      -203.8    -12,678   n/a        210 edges     n/a   n/a
   06 F1      36916a2+   tile        global route      -168.9    -6,088    n/a        2,281 edges   n/a   n/a
   06 F2      36916a2    tile        route, ECO, GDS   +5.0      0         +0.3       0             n/a   114,814
   07 S1      d60df5a    tile        route, ECO, GDS   +2.4      0         +0.6       0             n/a   114,823
   07 S2      201337a    tile        route, ECO, GDS   +2.6      0         +3.5       0             n/a   114,804
   07 X1      7df64f7    tile        route, ECO, GDS   -76.6     -462      -0.8       0             n/a   114,780
   08 rel     9c9ca32    partition   GDS, sign-off     +28.0     0         +9.2       0             0     7,808
   08 rel     9c9ca32    tile        GDS, sign-off     +27.7     0         +2.7       0             0     114,804
   09 S3      d7f515e    tile        route, ECO, GDS   +1.5      0         +3.5       0             n/a   114,966
   09 X3      d7f515e+   tile        route, ECO, GDS   +1.1      0         +4.4       0             n/a   114,987
   09 S4      0877ded    tile        route, ECO, GDS   +0.6      0         +3.4       0             n/a   115,125
   09 X4      0877ded+   tile        route, ECO, GDS   +1.7      0         +3.1       0             n/a   115,084
   09 X5      0877ded+   tile        route, ECO, GDS   +0.6      0         +3.1       0             n/a   114,920
   09 X6      6b75a4e    tile        route, ECO, GDS   +1.8      0         +3.3       0             n/a   115,086
   09 P1      6b75a4e+   partition   GDS               -13.7     -1,672    +6.5       0             n/a   7,786
   09 P2      6b75a4e+   partition   GDS               +2.9      0         +8.8       0             n/a   7,851
   09 P2      6b75a4e+   tile        route, ECO, GDS   +2.1      0         +3.3       0             n/a   115,142
   09 P4      6b75a4e+   partition   GDS, --only       +11.2     0         +7.7       0             n/a   7,958
   09 P4      6b75a4e+   tile        route, ECO, GDS   +2.3      0         +4.3       0             n/a   115,234
   09 P5      6b75a4e+   partition   GDS, --only       +17.8     0         +9.5       0             n/a   7,857
   09 P5      6b75a4e+   tile        route, ECO, GDS   +19.2     0         +3.0       0             n/a   114,910
   10 r10     f316c86    partition   GDS, sign-off     +28.0     0         +9.2       0             0     7,808
   10 r10     f316c86    tile        GDS, sign-off     +11.4     0         +3.6       0             0     115,086
   10 T1      e9c792e    partition   GDS, --only       +17.4     0         +9.8       0             n/a   7,766
   10 T1      7dee10b    tile        global route      -128.3    -3,142    -10.4      n/a           n/a   114,777
   10 T2      d6765da    tile        route, ECO, GDS   +1.5      0         +3.1       0             n/a   115,576
   10 T3      d6765da+   tile        global route      -192.9    -2,580    -20.9      n/a           n/a   114,899
   10 T4      a9099f0    tile        GDS, --only       +1.4      0         +3.1       0             n/a   115,577
   10 T6      a9099f0+   tile        global route      -192.3    -4,623    -49.8      n/a           n/a   n/a
   10 T7      047a9a8    tile        GDS, --only       +1.5      0         +10.1      0             n/a   115,617
   11 r11     7a46eb0    partition   GDS, sign-off     +20.8     0         +9.1       0             0     7,766
   11 r11     7a46eb0    tile        GDS, sign-off     +5.6      0         +1.8       0             0     115,617
   11 P1      7a46eb0+   tile        global route      -225.3    -9,778    +0.3       n/a           n/a   114,967
   11 P2      7a46eb0+   tile        global route      -234.0    -11,836   -2.5       n/a           n/a   114,907
   11 P3      29f29d7    tile        GDS, --only       +2.1      0         +10.1      0             n/a   115,658
   11 P4      29f29d7+   tile        route, ECO, GDS   +2.8      0         +1.5       0             n/a   115,618
   11 P6      930dcce    tile        GDS, --only       +3.5      0         +1.6       0             n/a   115,676
   11 P7      930dcce+   tile        route, ECO, GDS   -30.9     -146.5    -2.1       0             n/a   115,857
   12 r12     d841048    partition   GDS, sign-off     +20.8     0         +9.1       0             0     7,766
   12 r12     d841048    tile        GDS, sign-off     +13.4     0         +3.8       0             0     115,676
   12 S1      d841048+   partition   GDS               +17.4     0         +9.6       0             n/a   7,783
   12 S2      d841048+   partition   GDS               +23.6     0         +9.9       0             n/a   7,788
   12 S3      d841048+   partition   GDS               +6.1      0         +9.7       0             n/a   7,789
   12 G1      d841048+   partition   GDS, --only       +14.1     0         +9.2       0             n/a   7,837
   12 G1      d841048+   tile        route, ECO, GDS   -66.2     -234.0    +9.6       0             n/a   115,700
   12 G2      608a5a9    partition   GDS               +21.6     0         +9.5       0             n/a   7,757
   12 G2      608a5a9    tile        route, ECO, GDS   +1.2      0         +10.0      0             n/a   115,912
   12 r13     aa6ede2    partition   GDS, sign-off     +38.5     0         +9.4       0             0     7,757
   12 r13     aa6ede2    tile        GDS, sign-off     +2.1      0         +9.7       0             0     115,912
   13 L1      9864765    partition   GDS               +11.5     0         +8.5       0             n/a   7,824
   13 L1      9864765    tile        route, ECO, GDS   -35.8     -224.1    +6.9       0             n/a   116,140
   13 L2      a2e0665    tile        route, ECO, GDS   +2.2      0         +10.1      0             n/a   116,192
   13 L3      37dbf69    tile        route             n/a       n/a       n/a        280 edges     n/a   n/a
   13 L4      d216ea9    tile        route             n/a       n/a       n/a        108 edges     n/a   n/a
   13 L5      666d92d    partition   GDS               +18.0     0         +8.4       0             n/a   7,779
   13 L5      666d92d    tile        route, ECO, GDS   +1.6      0         +10.0      0             n/a   116,195
   13 L6      b5c47be    partition   GDS               -56.4     -3,490.5  +8.4       0             n/a   7,766
   13 L7      f0c3164    partition   GDS               +0.7      0         +5.1       0             n/a   8,027
   13 L7      f0c3164    tile        global route      -105.6    -1,939.8  -4.7       37 edges      n/a   115,686
   13 L8      898d99c    partition   GDS               +13.1     0         +8.2       0             n/a   7,736
   13 L8      8211b24    tile        route, ECO, GDS   +1.5      0         +8.5       0             n/a   116,074
   13 L9      c347f00    partition   GDS               +13.7     0         +5.1       0             n/a   7,705
   13 L9      c347f00    tile        route, ECO        -34.9     -1,386.8  n/a        43 edges      n/a   n/a
   13 r22     e1e4a06    partition   GDS, sign-off     +25.5     0         +8.2       0             0     7,736
   13 r22     e1e4a06    tile        GDS, sign-off     +0.2      0         +9.1       0             0     116,074
   13 L10     c0c61c6    tile        global route      n/a       n/a       n/a        5,610 edges   n/a   n/a
   13 L10     e67014f    partition   GDS, sign-off     +17.7     0         +7.6       0             0     7,822
   13 L10     e67014f    tile        GDS, sign-off     -8.3      -29.7     +9.3       0             0     115,928
   13 L11     0ff5f4c    partition   GDS, sign-off     +16.1     0         +9.0       0             0     7,777
   13 L11     0ff5f4c    tile        GDS, --only       +12.5     0         +9.5       0             0     115,957
   13 r27     2f7886d    partition   GDS, sign-off     +16.1     0         +9.0       0             0     7,777
   13 r27     2f7886d    tile        GDS, sign-off     +12.5     0         +9.5       0             0     115,957
   14 T1      a9c5921+   partition   GDS               +14.9     0         +8.4       0             n/a   7,751
   14 T1      a9c5921+   tile        route, ECO, GDS   +1.4      0         +10.1      0             n/a   115,951
   14 T2      a9c5921+   tile        route, ECO, GDS   +1.1      0         +10.1      0             n/a   115,895
   14 T3      a9c5921+   tile        route, ECO, GDS   +0.5      0         +10.0      0             n/a   115,928
   14 T4      a9c5921+   tile        global route      -144.1    -667.1    -4.4       congested     n/a   115,827
   14 T5      a9c5921+   tile        route, ECO, GDS   -0.9      -0.9      +10.0      0             n/a   115,871
   14 r30     74d1f5c    partition   GDS, sign-off     +23.1     0         +8.5       0             0     7,751
   14 r30     74d1f5c    tile        GDS, sign-off     +8.6      0         +9.7       0             0     115,928
   =========  =========  ==========  ================  ========  ========  =========  ============  ====  ==========

The records are ``01-trial-synthesis.rst`` (cell counts and the lane count),
``02-placement.rst`` (floorplan and placement of both levels),
``03-partition-signoff.rst`` (the partition's route, GDS and whole sign-off),
``04-tile-route.rst`` (detailed routing of the tile) and
``05-tile-signoff.rst`` (the tile after the allocator fix, to GDS and its
whole sign-off), ``06-tile-closure.rst`` (the tile's grid for its drop
share, the slew and timing runs, and the whole runs on the new lock) and
``07-slew-and-audits.rst`` (the tile's slew repair, the layout hooks and
the tile's whole run with its timing audits), ``08-release.rst`` (release
1.0 from one whole sign-off of a clean checkout), ``09-chain-ends.rst``
(the tile's port registers, crossing exceptions and the partition's output
buffers), ``10-clock-tree-and-pin-buffers.rst`` (the whole run of
f316c86, the clock trees of both levels and the partition pin buffers) and
``11-pin-reach-repair-and-clock-nets.rst`` (the whole run of 7a46eb0, the
pin buffers' reach, setup repair behind the tree and the tap trees'
spacing rule), ``12-partition-grid.rst`` (the whole runs of d841048 and
aa6ede2 and the partition's M5 straps for its drop) and
``13-four-faults.rst`` (the RTL repairs after the freeze, their layouts,
the whole runs of e1e4a06, e67014f and 2f7886d and the port buffers
beside output pins) and ``14-clock-groups-and-row-bus.rst`` (the clock
groups and row bus budgets mended at both levels, the flat timing's
reference register and the whole runs of 74d1f5c).
From run 08 on, area is the design area of the flow's final report.
Figures of the tile's runs in 05 and of every trial in 09 to 12 are
the flow's own reports; the sign-off figures are in those records. A plus
after a commit marks settings given on the command line or changes not
committed, in a scratch folder.
