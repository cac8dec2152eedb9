"""Reference model of Mankato-FRP."""

from .frp_model import (
    ATAN_ROT,
    ATAN_VEC,
    GATES,
    KINV,
    LAGS,
    PARTITIONS,
    WORDS,
    Correlator,
    Integration,
    accumulate,
    cordic_vector,
    derotate,
    estimator_update,
    join_word,
    lag_product,
    split_word,
    word_index,
    wrap,
)
