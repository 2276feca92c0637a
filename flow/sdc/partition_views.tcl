# A partition's sign-off view holds one sense of each delay: the late one at SS and the early one at TT and
# FF. Sign-off reads that view in both analyses, and times the other sense as this factor times the view's
# delay. flow/model_lib.py fails a view whose own early and late delays lie beyond it.
set partition_view_other_sense {SS {early 0.80} TT {late 1.25} FF {late 1.25}}
