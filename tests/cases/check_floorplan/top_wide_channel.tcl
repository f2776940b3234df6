# A bank channel wider than the specification's 12 um.
set bank_channel_max 14.0
