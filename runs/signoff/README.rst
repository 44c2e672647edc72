Sign-off excerpts
=================

Short excerpts of whole sign-off runs, one file a level: each check's
verdict and the figures, without the notes. The full reports stay in
``build/signoff/NAME/``, which is not committed. ``runs/signoff.csv`` holds
the recorded figures that later runs are compared with.
