# Register outputs that ECO 1 masks: bits 1:0 of each 10-bit component of the
# four pixels of a beat, cleared while the tolerance bit is set
sca_hash_lane u_merge.beat_pixels[0] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[1] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[10] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[11] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[20] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[21] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[30] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[31] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[40] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[41] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[50] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[51] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[60] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[61] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[70] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[71] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[80] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[81] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[90] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[91] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[100] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[101] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[110] u_merge.active_tolerance
sca_hash_lane u_merge.beat_pixels[111] u_merge.active_tolerance
